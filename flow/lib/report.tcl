proc report_stage {stage} {
  set file $::flow(build)/reports/$stage.rpt
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out "stage $stage"
  puts $out "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $out "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $out "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  close $out
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "report_stage: $stage written to $file"
}
