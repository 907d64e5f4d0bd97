# worst slack of one corner in a session that has several
proc corner_slack {corner delay} {
  with_output_to_variable text {report_checks -corner $corner -path_delay $delay -format end -group_path_count 1}
  set worst ""
  foreach {match slack} [regexp -all -inline {\s([-0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no $delay path at corner $corner" }
  return $worst
}

proc report_stage {stage} {
  set file $::flow(build)/reports/$stage.rpt
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out "stage $stage"
  puts $out "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $out "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $out "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  foreach corner [expr {[info exists ::flow(corners)] ? $::flow(corners) : {}}] {
    puts $out "wns_ps_$corner [format %.1f [corner_slack $corner max]]"
    puts $out "hold_wns_ps_$corner [format %.1f [corner_slack $corner min]]"
  }
  close $out
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "report_stage: $stage written to $file"
}

# insertion delay and spread of the register clock pins, and where each macro clock pin stands against them
proc report_clock_tree {stage macro_pins} {
  set arrivals {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file $::flow(build)/reports/${stage}_clock.rpt
  set out [open $file w]
  puts $out [format "registers %d" [llength $arrivals]]
  puts $out [format "latency_min_ps %.1f" [lindex $sorted 0]]
  puts $out [format "latency_max_ps %.1f" [lindex $sorted end]]
  puts $out [format "latency_mean_ps %.1f" $mean]
  puts $out [format "spread_ps %.1f" [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  foreach iterm $macro_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [clock_arrival [get_pins $name]]
    puts $out [format "early_ps %s %.1f" $name [expr {$mean - $arrival}]]
  }
  close $out
  report_clock_skew >> $file
  puts "report_clock_tree: $stage written to $file"
}

# Extracted parasitics are read into every corner of the session by name, since the kit has one set of rules.
# The constraints are then read again, so that the port budgets count from the register nearest the mean
# arrival on the extracted wires, as at sign-off, and not on the estimates of the session's start.
proc read_extracted {stage} {
  extract_parasitics -ext_model_file $::platform(dir)/rcx_patterns.rules
  set spef $::flow(build)/$stage.spef
  write_spef $spef
  if {[llength $::flow(corners)]} {
    foreach corner $::flow(corners) { read_spef -corner $corner $spef }
  } else {
    read_spef $spef
  }
  read_sdc $::flow(sdc)
}
