# Detailed routing that is called again while it leaves violations
# A call that ends with violations says that a further call goes on from its wires and may close them: one short
# on M6 was left after 29 rounds (run T25), and the extraction then refuses the layout.
proc detailed_route_closed {drc_file args} {
  for {set call 0} {$call <= $::route(extra_calls)} {incr call} {
    detailed_route -output_drc $drc_file {*}$args
    set violations 0
    if {[file exists $drc_file]} {
      set file [open $drc_file]
      foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} { incr violations }
      }
      close $file
    }
    puts "route: call $call leaves $violations violations"
    if {!$violations} break
  }
}
