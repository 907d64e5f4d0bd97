source $::env(FLOW_SETUP)

set ::clock_tree_built 1
open_block 6_eco $::hold(corners)
set_propagated_clock [all_clocks]

filler_placement $::route(fillers)
connect_supplies $::pdn(power) $::pdn(ground)
check_placement

save_stage final
read_extracted final
report_stage final
