source $::env(FLOW_SETUP)

# Hold at the fast corner is repaired in a session of its own, with that corner's Liberty and the partition's
# fast view alone, because the repair after the tree sees the slow corner only.
set fast_view $::env(FLOW_PART_VIEWS)/sre_part_ff.lib
set ::flow(macro_libs) [list $fast_view]
set ::clock_tree_built 1
open_block 4_cts FF
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clock 4_cts_fast FF $fast_view

repair_timing -hold -hold_margin $::cts(fast_hold_margin)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 4_hold
report_top_clock 4_hold FF $fast_view
save_stage 4_hold
