source $::env(FLOW_SETUP)
open_block 2_floorplan
source $::flow(dir)/clock.tcl

global_placement -density $::place(density)

# chains by location
if {[info exists ::scan(in)]} {
  scan_stitch [scan_chain_count $::scan(in)] $::scan(in) $::scan(out) $::scan(first_stage)
}

global_placement -incremental -timing_driven -density $::place(density)
estimate_parasitics -placement

# scan_en and the reset reach every flop, so fan-out is bounded to give them buffer trees
set_max_fanout $::place(max_fanout) [current_design]
repair_design
detailed_placement

# setup repair on ideal clocks; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $::place(setup_margin)
detailed_placement
check_placement
connect_supplies $::pdn(power) $::pdn(ground)

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
