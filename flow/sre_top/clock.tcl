# Clock wires are estimated on M5 as in the partition. The trunk and the H-tree reach no register, so the
# router keeps them on M6 and M7.
set_wire_rc -clock -layer M5
set_routing_layers -clock $::cts(trunk_layers)

proc um_to_dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer of the trunk or the H-tree, its output on the net of the name given. The cell's name has a suffix,
# because a netlist cannot hold a net and a cell of the same name.
proc tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $cell setLocation [um_to_dbu $x] [um_to_dbu $y]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$cell findITerm Y] connect $output
  lappend ::cts(tree_nets) $name
  return $output
}

# buffers along a straight run, no more than trunk_step apart, the last one at its end
proc tree_run {name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::cts(trunk_step))))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [tree_buffer ${name}_$i $::cts(trunk_buffer) $x $y $net]
  }
  return $net
}

# H-tree along the spine. Each branch point halves its columns and runs to the middle of each half, and the
# net that reaches each column comes back by the column's x.
proc tree_split {name input x y columns} {
  if {[llength $columns] == 1} { return [list [lindex $columns 0] $input] }
  set half [expr {[llength $columns] / 2}]
  set reached {}
  foreach side [list [lrange $columns 0 $half-1] [lrange $columns $half end]] suffix {w e} {
    set middle [expr {([lindex $side 0] + [lindex $side end]) / 2.0}]
    set net [tree_run ${name}_$suffix $input $x $y $middle $y]
    lappend reached {*}[tree_split ${name}_$suffix $net $middle $y $side]
  }
  return $reached
}

# the partition that a clock gate drives, or ""
proc gated_partition {inst} {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} { return "" }
  foreach iterm [[$gclk getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::cts(partition)} { return [$iterm getInst] }
  }
  return ""
}

# the tap net above a register clock pin, found by walking up through buffers and gates
proc tap_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[string match $::cts(tap_prefix)* [$net getName]]} { return [$net getName] }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver [$load getInst]; break }
    }
    if {$driver eq ""} { return "" }
    set input "NULL"
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# the top's register clock pins of a clock, by the tap they hang from
proc registers_by_tap {clock} {
  set found {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend found [tap_above [$inst findITerm [get_property $pin lib_pin_name]]] $pin
  }
  return $found
}

# the rising arrival of a clock at a pin, midway between early and late, in ps; empty where it does not reach
proc arrival_of {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc arrivals {pins clock} {
  set found {}
  foreach pin $pins {
    set arrival [arrival_of $pin $clock]
    if {$arrival ne ""} { lappend found $arrival }
  }
  return $found
}

# the internal clock latency that a partition's view gives at this input slew (max_clock_tree_path, rise)
proc view_clock_latency {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
    error "no slew index in $view"
  }
  if {![regexp {max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
    error "no max_clock_tree_path in $view"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# arrival at each partition clock pin, and at its registers by the view's latency
proc partition_arrivals {view} {
  set found {}
  foreach inst [macros_of $::cts(partition)] {
    set pin [get_pins [$inst getName]/clk]
    set arrival [arrival_of $pin clk]
    set slew [get_property $pin slew_max]
    dict set found [$inst getName] [list $arrival [expr {$arrival + [view_clock_latency $view $slew]}]]
  }
  return $found
}

# mean arrival of a branch: partition pins through their view, or top registers
proc branch_mean {kind pins view} {
  if {$kind eq "partitions"} {
    return [mean [lmap pin $pins { expr {[arrival_of $pin clk] + [view_clock_latency $view [get_property $pin slew_max]]} }]]
  }
  mean [arrivals $pins clk]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insertion and skew at the top's registers, and at the partitions' pins and registers (through their view)
proc report_top_clock {stage corner view} {
  set file $::flow(build)/reports/${stage}_clock.rpt
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out "corner $corner"
  set all {}
  dict for {tap pins} [registers_by_tap clk] {
    set arrivals [arrivals $pins clk]
    if {$tap eq ""} {
      foreach pin $pins arrival $arrivals { puts $out [format "early_register %s %.1f" [get_full_name $pin] $arrival] }
      continue
    }
    set sorted [lsort -real $arrivals]
    puts $out [format "tap %s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" $tap \
      [llength $arrivals] [lindex $sorted 0] [mean $arrivals] [lindex $sorted end]]
    lappend all {*}$arrivals
  }
  set sorted [lsort -real $all]
  set top_mean [mean $all]
  puts $out [format "top_registers %d" [llength $all]]
  puts $out [format "top_latency_min_ps %.1f" [lindex $sorted 0]]
  puts $out [format "top_latency_mean_ps %.1f" $top_mean]
  puts $out [format "top_latency_max_ps %.1f" [lindex $sorted end]]
  set inside {}
  dict for {name arrivals} [partition_arrivals $view] {
    lassign $arrivals pin registers
    puts $out [format "partition %s pin_ps %.1f registers_ps %.1f" $name $pin $registers]
    lappend inside $registers
  }
  set part_mean [mean $inside]
  set every [concat $all $inside]
  puts $out [format "partition_latency_mean_ps %.1f" $part_mean]
  puts $out [format "top_minus_partition_mean_ps %.1f" [expr {$top_mean - $part_mean}]]
  puts $out [format "spread_all_ps %.1f" [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]]
  set pclk [lsort -real [arrivals [concat {*}[dict values [registers_by_tap pclk]]] pclk]]
  puts $out [format "pclk_registers %d min_ps %.1f max_ps %.1f" [llength $pclk] [lindex $pclk 0] [lindex $pclk end]]
  close $out
  report_clock_latency -include_internal_latency -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
  puts "report_top_clock: $stage written to $file"
}
