source $::env(FLOW_SETUP)

# the tree is built, so the constraints count port budgets from the registers' mean arrival
set ::clock_tree_built 1
open_block 4_hold
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::place(layers)
global_route -allow_congestion -verbose
estimate_parasitics -global_routing

# The fast corner's hold buffers cost the slow corner some setup, which is repaired here on the routes, and
# the routes of the cells that moved are redone.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $::place(setup_margin)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::flow(build)/reports/5_grt_congestion.rpt
check_placement
connect_supplies $::pdn(power) $::pdn(ground)

estimate_parasitics -global_routing
report_stage 5_grt
save_stage 5_grt
