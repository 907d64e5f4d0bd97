source $::env(FLOW_SETUP)

# hold and insertion at the fast corner on the extracted routes, in a session with that corner alone
set fast_view $::env(FLOW_PART_VIEWS)/sre_part_ff.lib
set ::flow(macro_libs) [list $fast_view]
set ::clock_tree_built 1
open_block 6_route FF
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

# the kit has one set of extraction rules, so the slow corner's extraction serves
read_spef $::flow(build)/6_route.spef
read_sdc $::flow(sdc)
report_stage 6_route_fast
report_top_clock 6_route_fast FF $fast_view
