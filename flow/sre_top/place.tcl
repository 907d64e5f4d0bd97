source flow/sre_top/setup.tcl
open_block 2_floorplan
set_routing_layers -signal $::place(layers)

global_placement -timing_driven -density $::place(density)
estimate_parasitics -placement

# The clamp enable and the resets reach thousands of cells across the die, so fan-out is bounded to give them
# buffer trees.
set_max_fanout $::place(max_fanout) [current_design]
repair_design
repair_timing -setup -setup_margin $::place(setup_margin)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
