source $::env(FLOW_SETUP)

# the tree is built, so the constraints count port budgets from the registers' mean arrival
set ::clock_tree_built 1
open_block 4_cts
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::place(layers)
global_route -allow_congestion -verbose -congestion_report_file $::flow(build)/reports/5_grt_congestion.rpt
estimate_parasitics -global_routing

report_stage 5_grt
save_stage 5_grt
