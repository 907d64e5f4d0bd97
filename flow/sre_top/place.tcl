source flow/sre_top/setup.tcl
open_block 2_floorplan
set_routing_layers -signal $::place(layers)

global_placement -density $::place(density)

# top chains by location
set scan_ports [llength [lsearch -all [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }] "$::scan(in)*"]]
top_scan_stitch [expr {$scan_ports - $::scan(top_chains)}] [expr {$::scan(top_chains) - 1}] $::scan(first_stage)

global_placement -incremental -timing_driven -density $::place(density)
estimate_parasitics -placement

# The clamp enable and the resets reach thousands of cells across the die, so fan-out is bounded to give them
# buffer trees.
set_max_fanout $::place(max_fanout) [current_design]
repair_design
repair_timing -setup -setup_margin $::place(setup_margin)
detailed_placement

# The first repair spends its passes on a few ends that it then sets apart; a second round, on the legal
# placement, sizes the rest.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::place(setup_margin)
detailed_placement
check_placement

global_connect

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
