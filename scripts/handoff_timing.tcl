source $::env(FLOW_SETUP)

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set level $::flow(block)
file mkdir $out

source scripts/handoff_open.tcl
open_final $corner $::env(HANDOFF_SDC)

# worst slacks, endpoints and the worst paths of each group
set file $out/timing.rpt
set summary [open $file w]
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "layout $::flow(build)/final.odb"
puts $summary "parasitics $::flow(build)/final.spef"
puts $summary "macro_views [lmap view $::flow(views) { file tail $view }]"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $summary "endpoints [sta::endpoint_count]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
close $summary
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $file

# The constraints are also written as the timer holds them, with every port budget resolved to its value and
# reference register, because the mode files compute them with the sign-off command's own procedures.
if {$corner eq "SS"} {
  write_sdc -digits 1 $out/${level}_$mode.sdc
}

# clock insertion and spread in the functional mode
# The reports go where the flow's own procedures write them, under build, so that folder is pointed at the
# session's output for them.
if {$mode eq "func"} {
  set ::flow(build) $out
  file mkdir $out/reports
  if {$level eq "sre_top"} {
    report_top_clock clock $corner [lindex $::flow(views) 0]
  } else {
    report_clock_tree clock [hung_clock_pins $::cts(macro) $::cts(macro_pin)]
  }
  file rename -force $out/reports/clock_clock.rpt $out/clock.rpt
  file delete $out/reports
}
puts "handoff_timing: $level $mode $corner written to $out"
