source $::env(FLOW_SETUP)

# The repair after the tree sees the slow corner only. Here hold is repaired with the slow and the fast
# corner loaded together, so that no buffer mends one corner at the cost of the other.
set ::clock_tree_built 1
open_block 4_cts $::hold(corners)
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold -hold_margin $::hold(margin)
detailed_placement
check_placement
connect_supplies $::pdn(power) $::pdn(ground)

estimate_parasitics -placement
report_stage 4_hold
save_stage 4_hold
