# the names that one check of check_setup lists, none if it prints nothing
proc setup_warnings {check} {
  with_output_to_variable text {check_setup -verbose $check}
  set text [string trim $text]
  if {$text eq ""} { return {} }
  set lines [split $text \n]
  if {![regexp {^Warning: There (?:is|are) (\d+) } [lindex $lines 0] -> count]} {
    error "report_flow_checks: check_setup $check printed [lindex $lines 0]"
  }
  set names {}
  foreach line [lrange $lines 1 end] { lappend names [string trim $line] }
  if {$count != [llength $names]} {
    error "report_flow_checks: check_setup $check counts $count and lists [llength $names]"
  }
  return $names
}

# figures of a routed stage for the flow gate (scripts/check_flow.py), next to the stage's own report
proc report_flow_checks {stage {folder ""}} {
  if {$folder eq ""} { set folder $::flow(build)/reports }
  file mkdir $folder
  set block [ord::get_db_block]
  set file $folder/${stage}_checks.rpt
  set out [open $file w]
  puts $out "stage $stage"
  puts $out "clocks [llength [all_clocks]]"

  # Endpoints without a timing check. Those reached only from input ports that have a delay are untimed by
  # an exception (a false path from the port), and input ports that reach nothing are unused; both are
  # counted apart from the rest.
  set missing_delay [setup_warnings -no_input_delay]
  set unclocked {}
  foreach pin [setup_warnings -no_clock] { lappend unclocked [file dirname $pin] }
  set open {}
  set excepted 0
  set unused 0
  set endpoints [setup_warnings -unconstrained_endpoints]
  foreach name $endpoints {
    if {[get_ports -quiet $name] ne ""} {
      if {[get_property [get_ports $name] direction] eq "input"} {
        incr unused
        continue
      }
      set sources [get_full_name [get_fanin -to [get_ports $name] -startpoints_only]]
    } else {
      set sources [get_full_name [get_fanin -to [get_pins $name] -startpoints_only]]
    }
    set cut [expr {[llength $sources] > 0 && [file dirname $name] ni $unclocked}]
    foreach source $sources {
      if {[get_ports -quiet $source] eq "" || $source in $missing_delay} { set cut 0 }
    }
    if {$cut} {
      incr excepted
      continue
    }
    set source [lindex $sources 0]
    foreach candidate $sources {
      if {$candidate in $missing_delay} { set source "$candidate, which has no input delay" }
    }
    lappend open "$name from $source"
  }
  puts $out "unconstrained_endpoints [llength $endpoints]"
  puts $out "excepted_endpoints $excepted"
  puts $out "unused_inputs $unused"
  puts $out "open_endpoints [llength $open]"
  foreach line $open { puts $out "  $line" }

  # signal nets with two or more pins and no wire
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  puts $out "routed_nets $routed"
  puts $out "unrouted_nets [llength $unrouted]"
  foreach name $unrouted { puts $out "  $name" }

  # supply pins on no net, and supply nets whose shapes are not all joined
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  puts $out "open_supply_pins [llength $open_pins]"
  foreach name [lrange $open_pins 0 99] { puts $out "  $name" }
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
  }
  puts $out "supply_nets [llength $supplies]"
  foreach name [lsort $supplies] {
    set error_file $folder/${stage}_grid_$name.rpt
    file delete $error_file
    set joined [expr {![catch {check_power_grid -net $name -error_file $error_file}]}]
    puts $out "supply_grid $name [expr {$joined ? "joined" : "open"}]"
  }

  # macros: locked, inside the core, on the manufacturing grid and clear of each other
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIXED FIRM}} { lappend faults "$name status [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend faults "$name off the manufacturing grid at $x $y" }
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $macros $i] name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $macros $j] other u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { lappend faults "$name overlaps $other" }
    }
  }
  puts $out "macros $count"
  puts $out "macro_faults [llength $faults]"
  foreach fault $faults { puts $out "  $fault" }
  close $out
  puts "report_flow_checks: $stage written to $file"
}
