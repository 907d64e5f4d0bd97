# Threshold flavour swaps, for the ECO stage (on its timing before the changed nets are routed again) and for
# the stage after it (on the extraction of the routed ECO).

# Cells on ends under the given setup slack at SS take the LVT twin of their master, where each of their pins
# keeps the hold margin and a guard at FF. A twin has the same footprint and pins, so no wire changes. Rounds
# go on while a round swaps a cell. Returns the names of the cells swapped.
proc swap_to_lvt {setup_margin hold_margin guard {tag eco}} {
  set block [ord::get_db_block]
  set swapped {}
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    set names [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} { dict set names [get_full_name $inst] 1 }
      }
    }
    set count 0
    foreach name [dict keys $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin_name]} continue
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL"} continue
      set worst [worst_hold_slack $name]
      if {$worst eq "" || $worst < $hold_margin + $guard} continue
      $inst swapMaster $twin
      lappend swapped $name
      incr count
    }
    puts "$tag: round $round, [llength $ends] ends under $setup_margin ps of setup slack, $count cells to LVT"
    if {!$count} break
  }
  return $swapped
}

# the least hold slack at any pin of a cell, in ps, or "" where no pin has a hold check behind it
proc worst_hold_slack {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Cells of a swap whose pins ended under the hold margin take their RVT master back, until none does; each
# query reads the timing after the swaps before it. Returns the names of the cells put back.
proc restore_hold {names hold_margin {tag eco}} {
  set block [ord::get_db_block]
  set restored {}
  foreach name $names {
    set worst [worst_hold_slack $name]
    if {$worst eq "" || $worst >= $hold_margin} continue
    set inst [$block findInst $name]
    regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_R} rvt_name
    $inst swapMaster [[ord::get_db] findMaster $rvt_name]
    lappend restored $name
  }
  puts "$tag: [llength $restored] of [llength $names] cells back to RVT for hold under $hold_margin ps"
  return $restored
}

# a master's footprint, the same in each threshold flavour
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} name
  return $name
}
