# Detailed routing that is called again while it leaves violations
# A call that ends with violations says that a further call goes on from its wires and may close them. One short
# on M6 between two nets in the merger's word selects stayed through three such calls (run T25), and the
# extraction then refuses the layout. Before each further call the wires of the violations' nets are taken up,
# so that those nets are routed again from their guides. Each further call draws the router's choices from a seed
# of its own: on the ECO of run T28's routes two calls in a row with the same seed left the same two M2 spacing
# violations.
proc route_violations {drc_file} {
  set nets {}
  set opens {}
  set count 0
  set type ""
  set sources {}
  if {[file exists $drc_file]} {
    set file [open $drc_file]
    foreach line [split [read $file] \n] {
      if {[regexp {^violation type:\s*(.*)$} $line -> type]} { incr count }
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
        }
      }
      if {$type eq "Open" && [regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x y]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} { lappend opens [list $name $x $y] }
        }
      }
    }
    close $file
  }
  return [list $count [dict keys $nets] $opens]
}

# An open that stays at a pin, where the router found no way in past the neighbours' metal, is the case that a
# mirrored cell cured by hand on runs T18, T25 and T26. The cell whose pin holds the open's point is mirrored about
# its vertical axis in place, and every net on it is routed again.
proc mirror_open_pins {opens} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach open $opens {
    lassign $open name x y
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set near [expr {$dbu / 10}]
      if {$px < [$box xMin] - $near || $px > [$box xMax] + $near || $py < [$box yMin] - $near ||
        $py > [$box yMax] + $near} continue
      set inst [$iterm getInst]
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set location [$inst getLocation]
      $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
      $inst setLocation {*}$location
      puts "route: [$inst getName] mirrored to [$inst getOrient] for the open at its pin [[$iterm getMTerm] getName]"
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL"} { lappend nets [[$other getNet] getName] }
      }
      break
    }
  }
  return $nets
}

proc detailed_route_closed {drc_file args} {
  set block [ord::get_db_block]
  detailed_route -output_drc $drc_file {*}$args
  set calls $::route(extra_calls)
  for {set call 1} {$call <= $calls} {incr call} {
    lassign [route_violations $drc_file] count nets opens
    puts "route: call [expr {$call - 1}] leaves $count violations"
    if {!$count} return
    # a last call that mirrors cells for opens gets a further call after it, twice at most
    set mirrored [mirror_open_pins $opens]
    if {[llength $mirrored] && $call == $calls && $calls < $::route(extra_calls) + 2} { incr calls }
    set taken [lsort -unique [concat $nets $mirrored]]
    foreach name $taken {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "route: [llength $taken] nets of those violations and mirrored cells taken up"
    detailed_route -output_drc $drc_file -or_seed $call {*}$args
  }
  lassign [route_violations $drc_file] count nets
  puts "route: the last call leaves $count violations"
}
