source $::env(FLOW_SETUP)

# one corner a session, so that each view carries its own corner's delays
set corner $::env(FLOW_CORNER)
set ::flow_views 1

# behind a built tree the port budgets count from the registers' mean arrival, and the clock propagates
if {$::env(FLOW_CLOCK_TREE)} { set ::clock_tree_built 1 }
open_block $::env(FLOW_STAGE) $corner
source $::flow(dir)/clock.tcl
if {$::env(FLOW_CLOCK_TREE)} { set_propagated_clock [all_clocks] }
if {$::env(FLOW_ROUTED)} {
  read_extracted views_[string tolower $corner]
} else {
  estimate_parasitics -placement
}

set name "$::flow(block)_[string tolower $corner]"
write_timing_model -library_name $name $::flow(build)/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::flow(build)/$::flow(block).lef
}
