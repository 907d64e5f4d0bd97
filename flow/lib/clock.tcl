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
  set scene {}
  if {[info exists ::flow(scene)] && $::flow(scene) ne ""} { set scene [list -scene $::flow(scene)] }
  with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc register_mean_arrival {clock} {
  if {[info exists ::flow(scene)] && $::flow(scene) ne ""} { return [mean_clock_arrival $clock $::flow(scene)] }
  return [mean_clock_arrival $clock]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads of tree nets that arrive up to two buffers and their wires ahead of the window; the clk port's own
# net is left out, because a buffer there would load the partition's clock pin
proc clock_taps {mean early_min early_max} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match *_clock_buffer [$inst getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    if {![sta::is_clock $pin]} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq "" || $arrival > $mean - $early_min - 10 || $arrival < $mean - $early_max - 200} continue
    lappend taps [list $net [iterm_centre $input]]
  }
  if {![llength $taps]} { error "no tree net arrives early enough for the window of $early_min to $early_max ps" }
  return $taps
}

# The buffer in front of a macro clock pin is tried on the tree nets nearest the pin, with each master given,
# and kept at the first place that clocks the pin inside the window, else where it comes closest to the
# middle. shares are the places tried between the tree net's load (0) and the pin (1). measure is the command
# that brings the parasitics up to date after each try.
proc fit_clock_buffer {cell iterm clock taps masters early_min early_max measure {shares 0}} {
  lassign [iterm_centre $iterm] x y
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set input [$cell findITerm A]
  set target [expr {($early_min + $early_max) / 2.0}]
  set ranked [lsort -real -index 0 [lmap tap $taps {
    lassign $tap net place
    list [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}] $net $place
  }]]

  set best ""
  foreach master $masters {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set tried {}
    foreach candidate $ranked {
      lassign $candidate distance net place
      if {[lsearch -exact $tried [$net getName]] >= 0} continue
      lappend tried [$net getName]
      if {[llength $tried] > 16} break
      foreach share $shares {
        set spot [list [expr {round([lindex $place 0] + $share * ($x - [lindex $place 0]))}] \
          [expr {round([lindex $place 1] + $share * ($y - [lindex $place 1]))}]]
        $input disconnect
        $cell setLocation {*}$spot
        $cell setPlacementStatus PLACED
        $input connect $net
        {*}$measure
        set early [expr {[register_mean_arrival $clock] - [clock_arrival [get_pins $pin_name]]}]
        set miss [expr {abs($early - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss $early $spot $master] }
        if {$early >= $early_min && $early <= $early_max} break
      }
      if {[lindex $best 2] >= $early_min && [lindex $best 2] <= $early_max} break
    }
    if {[lindex $best 2] >= $early_min && [lindex $best 2] <= $early_max} break
  }

  lassign $best net miss early place master
  $cell swapMaster [[ord::get_db] findMaster $master]
  $input disconnect
  $cell setLocation {*}$place
  $input connect $net
  {*}$measure
  puts [format "fit_clock_buffer: %s behind %s (%s) on %s, %.1f ps before the mean" $pin_name \
    [$cell getName] $master [$net getName] $early]
  return $early
}

# Each detached pin gets a buffer of its own, fed from a net of the register tree. The buffer stands next to
# the load of that net nearest the pin, so that the tree net keeps its length and the buffer drives the way to
# the macro. Of the nets near the pin, the one is taken that puts the pin early_min to early_max before the
# registers' mean arrival, measured with the buffer and its wires in place.
proc hang_clock_pins {iterms clock buffer early_min early_max} {
  set block [ord::get_db_block]
  set taps [clock_taps [register_mean_arrival $clock] $early_min $early_max]
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]_clock"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${name}_buffer"]
    set leaf [odb::dbNet_create $block $name]
    [$cell findITerm Y] connect $leaf
    $iterm connect $leaf
    set place [iterm_centre $iterm]
    $cell setLocation {*}$place
    [$cell findITerm A] connect [lindex $taps 0 0]
    fit_clock_buffer $cell $iterm $clock $taps [list $buffer] $early_min $early_max {estimate_parasitics -placement}
  }
  return [llength $iterms]
}

# macro clock pins whose buffer sits on a tree net, in the order of their instances
proc hung_clock_pins {master pin} {
  set hung {}
  foreach inst [macros_of $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *_clock_buffer [[$driver getInst] getName]]} {
        lappend hung $iterm
      }
    }
  }
  return $hung
}

# Repair resizes flops and tree buffers, which moves the registers' mean and the macro pins apart again, so
# every pin outside the window has its buffer fitted once more, also with other sizes.
proc tune_clock_pins {iterms clock masters early_min early_max measure {shares 0}} {
  set taps ""
  set tuned 0
  foreach iterm $iterms {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set early [expr {[register_mean_arrival $clock] - [clock_arrival [get_pins $pin_name]]}]
    if {$early >= $early_min && $early <= $early_max} continue
    if {$taps eq ""} { set taps [clock_taps [register_mean_arrival $clock] $early_min $early_max] }
    set cell [[ord::get_db_block] findInst "[[$iterm getInst] getName]_clock_buffer"]
    set order [list [[$cell getMaster] getName]]
    foreach master $masters {
      if {$master ni $order} { lappend order $master }
    }
    puts [format "tune_clock_pins: %s at %.1f ps" $pin_name $early]
    fit_clock_buffer $cell $iterm $clock $taps $order $early_min $early_max $measure $shares
    incr tuned
  }
  return $tuned
}

# the routes of the edited nets made again, then route estimates for the timer
proc refresh_routes {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
}
