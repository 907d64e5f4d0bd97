source $::env(FLOW_SETUP)

# the tree is built, so the constraints count port budgets from the registers' mean arrival
set ::clock_tree_built 1
open_block 4_hold $::hold(corners)
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::place(layers)
global_route -allow_congestion -verbose
estimate_parasitics -global_routing

# Ports that still meet logic get their buffers first, so that the setup repair counts them. The hold buffers
# cost the slow corner some setup, which is repaired here on the routes. The macro clock pins are then fitted
# to their window on route estimates, and hold is repaired at both corners, since both steps move it. The
# legalization after it moves the clock buffers by up to a few microns, so the pins that left the window are
# fitted once more, and hold is repaired again. The routes of every cell that moved are redone.
global_route -start_incremental -allow_congestion
buffer_logic_ports $::place(port_buffer)
repair_timing -setup -setup_margin $::place(setup_margin)
set macro_clocks [hung_clock_pins $::cts(macro) $::cts(macro_pin)]
set fit [list $macro_clocks clk $::cts(macro_buffers) $::cts(macro_fit_min) $::cts(macro_fit_max) refresh_routes \
  $::cts(macro_shares)]
tune_clock_pins {*}$fit
repair_timing -hold -hold_margin $::hold(margin)
detailed_placement
refresh_routes
tune_clock_pins {*}$fit
repair_timing -hold -hold_margin $::hold(margin)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::flow(build)/reports/5_grt_congestion.rpt
check_placement
connect_supplies $::pdn(power) $::pdn(ground)

estimate_parasitics -global_routing
report_stage 5_grt
report_clock_tree 5_grt $macro_clocks
save_stage 5_grt
