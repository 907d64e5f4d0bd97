source $::env(FLOW_SETUP)

# Hold at the fast corner is repaired in a session of its own, with that corner's Liberty alone, because the
# repair after the tree sees the slow corner only.
set ::clock_tree_built 1
open_block 4_cts FF
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold -hold_margin $::cts(hold_margin)
detailed_placement
check_placement
connect_supplies $::pdn(power) $::pdn(ground)

estimate_parasitics -placement
report_stage 4_hold
save_stage 4_hold
