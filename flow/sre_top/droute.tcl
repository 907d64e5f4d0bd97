# Detailed routing that is called again while it leaves violations
# A call that ends with violations says that a further call goes on from its wires and may close them. One short
# on M6 between two nets in the merger's word selects stayed through three such calls (run T25), and the
# extraction then refuses the layout. Before each further call the wires of the violations' nets are taken up,
# so that those nets are routed again from their guides.
proc route_violations {drc_file} {
  set nets {}
  set count 0
  if {[file exists $drc_file]} {
    set file [open $drc_file]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} { incr count }
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
        }
      }
    }
    close $file
  }
  return [list $count [dict keys $nets]]
}

proc detailed_route_closed {drc_file args} {
  set block [ord::get_db_block]
  detailed_route -output_drc $drc_file {*}$args
  for {set call 1} {$call <= $::route(extra_calls)} {incr call} {
    lassign [route_violations $drc_file] count nets
    puts "route: call [expr {$call - 1}] leaves $count violations"
    if {!$count} return
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "route: [llength $nets] nets of those violations taken up"
    detailed_route -output_drc $drc_file {*}$args
  }
  lassign [route_violations $drc_file] count nets
  puts "route: the last call leaves $count violations"
}
