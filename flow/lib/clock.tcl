# the clock pins of a macro, taken off the clock net so that the tree balances the registers alone
proc detach_clock_pins {master pin} {
  set detached {}
  foreach inst [macros_of $master] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    lappend detached $iterm
    $iterm disconnect
  }
  return $detached
}

# the rising arrival at a pin, midway between early and late, in ps; empty where no rising clock reaches it
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each detached pin gets a buffer of its own, fed from a net of the register tree. The buffer stands next to
# the load of that net nearest the pin, so that the tree net keeps its length and the buffer drives the way to
# the macro. Of the nets near the pin, the one is taken that puts the pin early_min to early_max before the
# registers' mean arrival, measured with the buffer and its wires in place.
proc hang_clock_pins {iterms clock buffer early_min early_max} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival $clock]

  # loads of tree nets that arrive a buffer and a wire (60 to 120 ps at the slow corner) ahead of the window
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    if {![sta::is_clock $pin]} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq "" || $arrival > $mean - $early_min - 10 || $arrival < $mean - $early_max - 130} continue
    lappend taps [list $net [iterm_centre $input]]
  }
  if {![llength $taps]} { error "no tree net arrives early enough for the window of $early_min to $early_max ps" }

  set target [expr {($early_min + $early_max) / 2.0}]
  set count 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set macro [$iterm getInst]
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    set name "[$macro getName]_clock"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${name}_buffer"]
    set leaf [odb::dbNet_create $block $name]
    [$cell findITerm Y] connect $leaf
    $iterm connect $leaf
    set input [$cell findITerm A]

    set ranked [lsort -real -index 0 [lmap tap $taps {
      lassign $tap net place
      list [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}] $net $place
    }]]
    set best ""
    set tried {}
    foreach candidate $ranked {
      lassign $candidate distance net place
      if {[lsearch -exact $tried [$net getName]] >= 0} continue
      lappend tried [$net getName]
      if {[llength $tried] > 16} break
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      $input connect $net
      estimate_parasitics -placement
      set early [expr {$mean - [clock_arrival [get_pins $pin_name]]}]
      set miss [expr {abs($early - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss $early $place] }
      $input disconnect
      if {$early >= $early_min && $early <= $early_max} break
    }
    lassign $best net miss early place
    $cell setLocation {*}$place
    $input connect $net
    puts [format "hang_clock_pins: %s behind %s on %s, %.1f ps before the mean of %.1f ps" $pin_name \
      [$cell getName] [$net getName] $early $mean]
    incr count
  }
  estimate_parasitics -placement
  return $count
}
