source $::env(FLOW_SETUP)

set ::clock_tree_built 1
open_block 5_grt $::hold(corners)
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

# the guides are not kept in the database, so the global route is made again from the same placement
set_routing_layers -signal $::place(layers)
global_route -allow_congestion
detailed_route -output_drc $::flow(build)/reports/6_route_drc.rpt -droute_time_limit $::route(time_limit)
check_placement
connect_supplies $::pdn(power) $::pdn(ground)

# the database and the DEF are written before extraction, which drops the router's patches
save_stage 6_route
read_extracted 6_route
report_stage 6_route
report_clock_tree 6_route [hung_clock_pins $::cts(macro) $::cts(macro_pin)]
