source $::env(FLOW_SETUP)

# hold and insertion at the fast corner on a routed stage's extraction, in a session with that corner alone
set stage $::env(FLOW_STAGE)
set fast_view $::env(FLOW_PART_VIEWS)/sre_part_ff.lib
set ::flow(macro_libs) [list $fast_view]
set ::clock_tree_built 1
open_block $stage FF
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

# the kit has one set of extraction rules, so the slow corner's extraction serves
read_spef $::flow(build)/$stage.spef
read_sdc $::flow(sdc)
report_stage ${stage}_fast
report_top_clock ${stage}_fast FF $fast_view
