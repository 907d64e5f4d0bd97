source $::env(FLOW_SETUP)
source scripts/report_flow_checks.tcl

# a saved routed stage, opened as the stage's own script opens it
set ::clock_tree_built 1
open_block $::env(FLOW_STAGE)
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]
report_flow_checks $::env(FLOW_STAGE) $::env(FLOW_CHECK_OUT)
