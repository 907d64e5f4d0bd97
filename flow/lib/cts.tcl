source $::env(FLOW_SETUP)
open_block 3_place
source $::flow(dir)/clock.tcl

set macro_clocks [detach_clock_pins $::cts(macro) $::cts(macro_pin)]
clock_tree_synthesis -buf_list $::cts(buffers) -root_buf $::cts(root) -max_skew $::cts(max_skew) -no_inverters
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
hang_clock_pins $macro_clocks clk $::cts(macro_buffer) $::cts(macro_early_min) $::cts(macro_early_max)
connect_supplies $::pdn(power) $::pdn(ground)

# Port budgets count from the mean arrival at the registers, which exists only now: the constraints are read
# again with the tree in place, before any repair.
read_sdc $::flow(sdc)
estimate_parasitics -placement

# The cones of the registers named in ::cts(kept_cones) keep their synthesized logic, because the repair's
# remapping there leaves the sign-off's register pairing without a match (runs 15 and 16). Their cells may still
# be buffered around, and the flag stays on for the later repairs.
if {[info exists ::cts(kept_cones)]} {
  set kept 0
  foreach cell [get_fanin -flat -only_cells -to [get_pins -of_objects [get_cells $::cts(kept_cones)] -filter "direction == input"]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    $inst setDoNotTouch 1
    incr kept
  }
  puts "cts: $kept cells in the cones of $::cts(kept_cones) kept from the repair"
}

repair_timing -setup -setup_margin $::place(setup_margin)
repair_timing -hold -hold_margin $::hold(margin)
detailed_placement
check_placement
connect_supplies $::pdn(power) $::pdn(ground)

estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts $macro_clocks
save_stage 4_cts
