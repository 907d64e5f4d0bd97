set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# slow corner, time unit from the first file, macros last
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)

# registers stay by name so that the sign-off rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {*}$env(SYNTH_RESET)

# modules left as black boxes, such as a hardened block before its views exist
set boxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
  foreach module $env(SYNTH_BLACKBOX) { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)

set flow_test_free 1
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
