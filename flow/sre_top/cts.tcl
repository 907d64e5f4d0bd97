source $::env(FLOW_SETUP)
open_block 3_place
source $::flow(dir)/clock.tcl
set block [ord::get_db_block]

# sinks of clk: the partitions' clock gates, and the top's own registers and gates
set clk_net [[$block findBTerm clk] getNet]
set partition_gates {}
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[gated_partition $inst] ne ""} {
    lappend partition_gates $inst
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}
puts "clock sinks: [llength $partition_gates] partition gates, [llength $top_sinks] top pins"

# partition clock pins by column
set columns {}
foreach gate $partition_gates {
  set partition [gated_partition $gate]
  lassign [iterm_point [$partition findITerm clk]] x y
  dict lappend columns $x [list $gate $y]
}
set column_xs [lsort -real [dict keys $columns]]

# trunk from the east pin to the spine's centre
set bterm [$clk_net getBTerms]
set box [$bterm getBBox]
set pin_x [microns [$box xMin]]
set spine_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]
set root [tree_buffer clock_root $::cts(trunk_buffer) [expr {$pin_x - $::cts(edge_gap)}] $spine_y $clk_net]
set trunk [tree_run clock_trunk $root [expr {$pin_x - $::cts(edge_gap)}] $spine_y $centre_x $spine_y]

# H-tree to the columns, and at each a branch to the partitions' gates
set branches {}
set reached {}
set gate_nets {}
foreach {x net} [tree_split clock_h $trunk $centre_x $spine_y $column_xs] {
  set column [lsearch -exact -real $column_xs $x]
  set gate_net [tree_buffer clock_gates_$column $::cts(trunk_buffer) $x $spine_y $net]
  set partitions {}
  foreach entry [dict get $columns $x] {
    lassign $entry gate pin_y
    set toward [expr {$pin_y > $spine_y ? -1 : 1}]
    $gate setLocation [um_to_dbu [expr {$x - 0.5}]] [um_to_dbu [expr {$pin_y + $toward * $::cts(gate_gap)}]]
    [$gate findITerm CLK] connect $gate_net
    lappend partitions [gated_partition $gate]
  }
  lappend branches [list clock_gates_$column partitions $partitions]
  dict set reached $x $net
  dict set gate_nets $x $gate_net
}

# Each partition gate's enable copy, with the inverter or buffer between it and ENA, stands just beyond its gate
# toward the spine, so that the copy is clocked at the registers' mean arrival and its path stays short.
set copies 0
foreach gate $partition_gates {
  lassign [$gate getLocation] gate_x gate_y
  lassign [iterm_point [[gated_partition $gate] findITerm clk]] pin_x pin_y
  set toward [expr {$pin_y > $spine_y ? -1 : 1}]
  set copy_y [expr {$gate_y + $toward * [um_to_dbu $::cts(copy_gap)]}]
  set iterm [$gate findITerm ENA]
  while {1} {
    set driver ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || [$driver isFixed]} break
    $driver setLocation $gate_x $copy_y
    set master [[$driver getMaster] getName]
    if {[string match *DFF* $master]} {
      incr copies
      break
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set iterm [$driver findITerm A]
  }
}
puts "clock enable copies beside the partition gates: $copies"

# The top's own gates stand at the middle of the registers that they drive, so that the trees behind them are
# short and even. Placement draws them toward their enables instead, up to 90 um off the middle (run T11).
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [gated_partition $inst] ne ""} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  incr moved
}
puts "top clock gates moved to the middle of their registers: $moved"

# Each top pin hangs from a tap at the nearest column. The top's own clock gates and the lane strips' registers
# have taps of their own, so that the longer trees behind them can start earlier than the spine's registers. The
# gates of the memory port's registers have one more, so that those port registers are balanced to the mean
# arrival by themselves and not among the merger's deeper entry trees.
set hung {}
foreach iterm $top_sinks {
  lassign [iterm_point $iterm] x y
  set nearest [lindex [lsort -real -index 0 [lmap column $column_xs { list [expr {abs($column - $x)}] $column }]] 0 1]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set kind gates
    foreach pattern $::cts(port_gates) {
      if {[regexp $pattern [[$iterm getInst] getName]]} { set kind port }
    }
  } elseif {abs($y - $spine_y) > $::floorplan(spine) / 2} {
    set kind [expr {$y > $spine_y ? "north" : "south"}]
  } else {
    set kind registers
  }
  dict lappend hung [list $nearest $kind] $iterm
}
dict for {key iterms} $hung {
  lassign $key x kind
  set column [lsearch -exact -real $column_xs $x]
  set name $::cts(tap_prefix)${kind}_$column
  set offset [dict get {registers 1.0 gates 2.0 north 3.0 south 4.0 port 5.0} $kind]
  set tap [tree_buffer $name $::cts(tap_buffer) [expr {$x + $offset}] $spine_y [dict get $reached $x]]
  foreach iterm $iterms { $iterm connect $tap }
  lappend branches [list $name registers $name]
}

# The trunk and the H-tree are buffered already, so the tree is built only on the taps, on pclk and behind
# the top's own clock gates.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [gated_partition $inst] ne ""} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set tap_nets [lmap {name kind what} [concat {*}$branches] { if {$kind ne "registers"} continue; set name }]
set pclk_net [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets [concat $tap_nets $pclk_net $gated_nets] -buf_list $::cts(buffers) \
  -root_buf $::cts(root) -max_skew $::cts(max_skew) -no_inverters -apply_ndr none

create_ndr -name clock_trunk -spacing $::cts(trunk_spacing)
foreach name $::cts(tree_nets) { assign_ndr -ndr clock_trunk -net $name }

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
global_connect

# Every branch is delayed to the latest one, the partitions' registers counted through their view, by delay
# buffers in front of the branch's first buffer. The branches are timed on global routes, since the lane strips'
# trees cross 170 um of partition on M7.
set_routing_layers -signal $::place(layers)
global_route -allow_congestion
estimate_parasitics -global_routing
set view [lindex $::flow(macro_libs) 0]
set registers [registers_by_tap clk]
set measured {}
foreach branch $branches {
  lassign $branch name kind what
  if {$kind eq "partitions"} {
    set pins [lmap partition $what { get_pins [$partition getName]/clk }]
  } else {
    set count 0
    set pins [lmap pin [dict get $registers $what] {
      if {[incr count] % $::cts(balance_sample)} continue
      set pin
    }]
  }
  dict set measured $name [list $kind $pins]
}
set target [tcl::mathfunc::max {*}[lmap {name entry} $measured { branch_mean {*}$entry $view }]]
dict for {name entry} $measured {
  set driver [[$block findInst ${name}_buffer] findITerm A]
  for {set added 0} {$added <= $::cts(max_delay_buffers)} {incr added} {
    set early [expr {$target - [branch_mean {*}$entry $view]}]
    puts [format "branch %s: %.1f ps before the latest mean of %.1f ps with %d delay buffers" $name $early $target $added]
    if {$early < $::cts(balance_tolerance) || $added == $::cts(max_delay_buffers)} break
    lassign [iterm_point $driver] x y
    global_route -start_incremental -allow_congestion
    set delay [tree_buffer ${name}_delay_$added $::cts(delay_buffer) [expr {$x - 1.0}] $y [$driver getNet]]
    $driver disconnect
    $driver connect $delay
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
}

# Port budgets count from the mean arrival at the registers, which exists only now: the constraints are read
# again with the tree in place, before any repair.
read_sdc $::flow(sdc)
estimate_parasitics -placement
report_stage 4_cts_tree
report_top_clock 4_cts_tree SS $view

repair_timing -setup -setup_margin $::place(setup_margin)
repair_timing -hold -hold_margin $::cts(hold_margin)
detailed_placement

# a second round on the legal placement, as at placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::place(setup_margin)
repair_timing -hold -hold_margin $::cts(hold_margin)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_top_clock 4_cts SS $view
save_stage 4_cts
