source flow/sre_top/setup.tcl
open_block 2_floorplan
set_routing_layers -signal $::place(layers)

# The merger's and the splitter's clock gates are clocked a gated tree and the gate's own delay ahead of their
# registers once the tree is built. Placement and its repair see them that early, so that the enables from the
# memory port are placed and sized for the time they will have.
set early_gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set early_gates [lsearch -all -inline -regexp [lmap pin $early_gates { get_full_name $pin }] $::place(early_gates)]
set_clock_latency [expr {-$::place(gate_lead)}] [get_pins $early_gates]
puts "placement: [llength $early_gates] clock gates clocked $::place(gate_lead) ps early"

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
