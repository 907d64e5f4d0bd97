source $::env(FLOW_SETUP)
source $::flow(dir)/eco_cells.tcl

# Setup and then hold are repaired on the extracted routes, with the slow and the fast corner loaded together so
# that no hold buffer costs the slow corner its setup. The kit has one set of extraction rules, so one
# extraction serves both.
set ::flow(macro_libs) [list $::env(FLOW_PART_VIEWS)/sre_part_CORNER.lib]
set ::clock_tree_built 1
# the scan ports are timed in this stage alone (sre_top_func.sdc)
set ::flow_scan_timed 1
open_block 6_route {SS FF}
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $::flow(build)/6_route.spef
read_spef -corner ff $::flow(build)/6_route.spef
read_sdc $::flow(sdc)
report_stage 6_eco_before
source $::flow(dir)/swap.tcl

# Hold buffers that the fast corner no longer needs
# The hold repair on placement estimates left register inputs with more hold slack at FF than the margin, and
# their buffers' delay at SS then misses setup: mem_rd_data into the splitter's beat registers missed by 5.1 ps
# at SS with 33 ps of hold at FF (run T09). On every end that misses the given setup slack, one hold buffer of
# its path comes out, the slowest at SS whose delay at FF (from its pins' earliest arrivals) leaves every path
# through its output above the hold margin and a guard. A path that shares a buffer already taken out counts its
# delay, and loses no second one. The nets that the buffers joined are routed again.
set ::eco_trimmed_nets {}
proc trim_hold_buffers {setup_margin hold_margin guard} {
  set taken [dict create]
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set shared 0
    set choices {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {![regexp {^hold\d+$} $name]} continue
      if {[dict exists $taken $name]} {
        set slack [expr {$slack + [dict get $taken $name]}]
        set shared 1
        continue
      }
      set in [get_pins $name/A]
      set out [get_pins $name/Y]
      set slow [expr {[get_property $out arrival_max] - [get_property $in arrival_max]}]
      set fast [expr {[get_property $out arrival_min] - [get_property $in arrival_min]}]
      set hold [get_property $out slack_min]
      if {![string is double -strict $hold] || $fast > $hold - $hold_margin - $guard} continue
      lappend choices [list $name $slow]
    }
    if {$shared || $slack >= $setup_margin || ![llength $choices]} continue
    lassign [lindex [lsort -real -decreasing -index 1 $choices] 0] name slow
    dict set taken $name $slow
    foreach pin [list $name/A $name/Y] {
      lappend ::eco_trimmed_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
  }
  puts "eco: [dict size $taken] hold buffers taken out on [llength $ends] ends under $setup_margin ps of setup slack"
  if {[dict size $taken]} { remove_buffers {*}[dict keys $taken] }
}

# Buffers in series on paths that miss setup
# Repair can leave two buffers in a row a few um apart, the net between them with no other load, after the loads
# that they once split have moved: three BUFx6f within 3 um cost the merger's grant1_q[3] about 40 ps on its way
# to the mirrors of gen_buffer[4] (run T28). On every end that misses the given setup slack, the first buffer of
# each such pair within reach (10 um) on its path comes out, so that the second, sized for its loads, hangs on the
# net before, where the first's delay at FF leaves every path through it above the hold margin and a guard. The
# nets that the buffers joined are routed again.
proc trim_series_buffers {setup_margin hold_margin guard reach} {
  set taken [dict create]
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set block [ord::get_db_block]
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} continue
      set name [get_full_name [$pin instance]]
      set cell [$block findInst $name]
      if {$cell eq "NULL" || ![is_series_buffer $cell]} continue
      set joined [[$cell findITerm A] getNet]
      if {[llength [$joined getITerms]] != 2} continue
      set driver ""
      foreach iterm [$joined getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [dict exists $taken [$driver getName]] || ![is_series_buffer $driver]} continue
      lassign [$driver getLocation] x0 y0
      lassign [$cell getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $reach} continue
      set first [$driver getName]
      set fast [expr {[get_property [get_pins $first/Y] arrival_min] - [get_property [get_pins $first/A] arrival_min]}]
      set hold [get_property [get_pins $first/Y] slack_min]
      if {![string is double -strict $hold] || $fast > $hold - $hold_margin - $guard} continue
      dict set taken $first 1
      puts "eco: $first taken out ahead of $name"
      lappend ::eco_trimmed_nets [$joined getName] [[[$driver findITerm A] getNet] getName]
    }
  }
  puts "eco: [dict size $taken] buffers in series taken out on [llength $ends] ends under $setup_margin ps of setup slack"
  if {[dict size $taken]} { remove_buffers {*}[dict keys $taken] }
}

# a data buffer that repair may take out: not a hold buffer, not kept, not on a clock net
proc is_series_buffer {cell} {
  if {![regexp {^BUF} [[$cell getMaster] getName]] || [regexp {^hold\d+$} [$cell getName]] || [$cell isDoNotTouch]} {
    return 0
  }
  set net [[$cell findITerm A] getNet]
  expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}
}

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Delay buffers come out of the chains ahead of the clock taps named, the last of each chain first. Each buffer's
# loads move to the net that drives it, and that net is routed again.
foreach {tap count} $::eco(tap_delay_cuts) {
  for {set cut 0} {$cut < $count} {incr cut} {
    set last ""
    for {set index 0} {[$block findInst "${tap}_delay_${index}_buffer"] ne "NULL"} {incr index} {
      set last [$block findInst "${tap}_delay_${index}_buffer"]
    }
    if {$last eq ""} { error "eco: no delay buffer left ahead of $tap" }
    set in [[$last findITerm A] getNet]
    set out [[$last findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $last} continue
      $iterm disconnect
      $iterm connect $in
    }
    set name [$last getName]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out
    lappend ::eco_trimmed_nets [$in getName]
    puts "eco: $name taken out ahead of $tap"
  }
}

# cells mirrored about their vertical axis, in the same place
foreach name $::eco(mirrored_cells) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name to mirror" }
  set location [$inst getLocation]
  set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  $inst setOrient $orient
  $inst setLocation {*}$location
  puts "eco: $name mirrored to $orient at $location"
}

# the guides are not kept in the database, so they are made again before the incremental session
set_routing_layers -signal $::place(layers)
global_route -allow_congestion
global_route -start_incremental -allow_congestion

# Outputs that a gate drives (the lane strips' clamps and shift gates), and inputs whose one load is logic (the
# asynchronous inputs, which meet only their synchronizer's first flop, and mem_wr_ready, which the repair gave
# one AND2 in run T17), get a port buffer of their own next to the pin, in the driver's lane strip where it has
# one. Repair adds none, since the clamps are kept from it and these nets need no repair. They go in here, on the
# routed layout, because a buffer put in at the floorplan moved the placement and cost the memory port 25 ps.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
set moved 0
set port_cells {}
set far_nets {}
set far_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set name [$bterm getName]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set logic 0
  foreach iterm [$net getITerms] {
    if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic || [llength [$net getITerms]] != 1} continue

  set iterm [lindex [$net getITerms] 0]
  set load [$iterm getInst]
  set base [string trimright [regsub -all {[][]+} $name _] _]
  set cell [odb::dbInst_create $block $port_buffer "${base}_port_buffer"]
  set inner [odb::dbNet_create $block "${base}_port_net"]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $iterm connect $inner
  $load setDoNotTouch $kept
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  [$cell findITerm A] connect [expr {$input ? $net : $inner}]
  [$cell findITerm Y] connect [expr {$input ? $inner : $net}]
  if {[$load getGroup] ne "NULL"} { [$load getGroup] addInst $cell }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # An output whose gate stands far from its pin gets the buffer beside the gate, so that the buffer drives the
  # long wire and repair can chain it: the clamps of scan_out[63:0] stand at their partitions' inner edges, and
  # drove up to 400 um to buffers at the pins with 1.155 ns of slew (run T09).
  set far 0
  if {$output} {
    lassign [$load getLocation] gate_x gate_y
    if {abs($gate_x - $x) + abs($gate_y - $y) > $::eco(port_buffer_reach) * [$block getDbUnitsPerMicron]} {
      set x $gate_x
      set y $gate_y
      set far 1
      lappend far_nets $net
      lappend far_cells $cell
    }
  }
  set core [$block getCoreArea]
  $cell setLocation [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], $x))}] \
    [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], $y))}]
  $cell setPlacementStatus PLACED
  lappend port_cells $cell
  incr buffered
  incr moved $far
}
puts "eco: $buffered port buffers, $moved of them beside their gates"
# The long wires from the buffers beside their gates to the pins are buffered for slew and load before the port
# buffers are kept from the timing repair. Every other net is kept from that repair, which on the whole top also
# buffered 613 routed nets and cost a merger path 12 ps (run T10).
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || $net in $far_nets} continue
  $net setDoNotTouch 1
  lappend held $net
}
repair_design
foreach net $held { $net setDoNotTouch 0 }

# A port buffer beside its gate drives the long wire toward its pin with a BUFx8, whatever size the repair gave
# it: one sized down to a BUFx2 drove a wire that the router took 217 um round for 77 um, and its load saw 0.326 ns
# of slew at SS in the sign-off's reading (run T17).
set far_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach cell $port_cells {
  if {$cell in $far_cells} { $cell swapMaster $far_buffer }
  $cell setDoNotTouch 1
}
# The scan flops keep the size of the scan swap through the earlier stages, whose dont-use list names SDF* for
# synthesis. On run T28's routes the repair stopped at -11.6 ps against its margin with the merger's launching
# flops at those sizes (out_read_select_q[5] into mem_wr_data, grant1_q[3] and second_q into the mirrors of
# gen_buffer[4]), and reached +3.6 ps with their sizes free.
unset_dont_use [get_lib_cells */SDFH*]
repair_timing -setup -setup_margin $::eco(setup_margin)
repair_timing -hold -hold_margin $::eco(hold_margin)

# The flat timing of both levels counts the port budgets from a register of either level, which at FF was
# clocked 17 ps before the top's own reference (run C03), so mem_rd_data keeps more hold than the other ends.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::eco(port_hold_margin)}] [get_ports mem_rd_data*]
repair_timing -hold -hold_margin $::eco(hold_margin)
read_sdc $::flow(sdc)
trim_hold_buffers $::eco(trim_setup_margin) $::eco(hold_margin) $::eco(trim_guard)
trim_series_buffers $::eco(trim_setup_margin) $::eco(hold_margin) $::eco(trim_guard) 10
set vt_swaps [llength [swap_to_lvt $::eco(vt_setup_margin) $::eco(hold_margin) $::eco(vt_hold_guard)]]

# Cells that kept their master are locked while the new and resized ones are legalized, so that no routed
# neighbour moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Every net of a new, resized, moved or mirrored cell is routed again. A cell that changed only its threshold
# flavour keeps its wires.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation] &&
      $orient eq [$inst getOrient]} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach name $::eco_trimmed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized, moved or mirrored, $vt_swaps to LVT in place, [dict size $touched] nets routed\
  again"
global_route -end_incremental -allow_congestion

# The router can stop on a pin without an access point (DRT-1231) on a net that the repair did not touch. Every
# signal wire is then taken up and the whole top routed again on the same guides.
source $::flow(dir)/droute.tcl
set route_options [list $::flow(build)/reports/6_eco_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer $::route(top_layer) -droute_time_limit $::route(time_limit)]
if {[catch {detailed_route_closed {*}$route_options} message]} {
  puts "eco: detailed route stopped ($message), every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route_closed {*}$route_options
}
check_placement
global_connect

proc extract_eco {} {
  extract_parasitics -ext_model_file $::platform(dir)/rcx_patterns.rules
  write_spef $::flow(build)/6_eco.spef
  read_spef -corner ss $::flow(build)/6_eco.spef
  read_spef -corner ff $::flow(build)/6_eco.spef
  read_sdc $::flow(sdc)
}
save_stage 6_eco
extract_eco

# Hold buffers once more, on the extraction of the routed ECO
# The trim above judges the new and moved cells before they are legalized and routed. In the channel between
# u_part2 and the north edge the legalizer moved rb_rdata[322]'s new buffer 53 um from the pin, and the router
# took the net 210 um round through two hold buffers that FF no longer needed: -45.3 ps at SS, with 86 ps of hold
# left at FF (run T23). The trim is repeated on the extraction, with the extra hold of mem_rd_data, and the nets
# that its buffers joined are routed again.
for {set round 0} {$round < $::eco(routed_trims)} {incr round} {
  set ::eco_trimmed_nets {}
  global_route -start_incremental -allow_congestion
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::eco(port_hold_margin)}] [get_ports mem_rd_data*]
  trim_hold_buffers $::eco(trim_setup_margin) $::eco(hold_margin) $::eco(trim_guard)
  read_sdc $::flow(sdc)
  if {![llength $::eco_trimmed_nets]} {
    global_route -end_incremental -allow_congestion
    break
  }
  foreach name $::eco_trimmed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  detailed_route_closed {*}$route_options
  check_placement
  save_stage 6_eco
  extract_eco
}
report_stage 6_eco
