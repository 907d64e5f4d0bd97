source $::env(FLOW_SETUP)

set ::clock_tree_built 1
open_block 6_route $::hold(corners)
set_propagated_clock [all_clocks]

filler_placement $::route(fillers)
connect_supplies $::pdn(power) $::pdn(ground)
check_placement

save_stage final
extract_parasitics -for_timing -ext_model_file $::platform(dir)/rcx_patterns.rules
report_stage final
