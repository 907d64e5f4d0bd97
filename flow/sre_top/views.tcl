source $::env(FLOW_SETUP)

# one corner a session, the partitions as their views of the same corner, from constraints without driving
# cells, as the partition's views are written
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_VIEWS_OUT)
set ::flow(sdc) $::env(FLOW_VIEWS_SDC)
set ::flow(macro_libs) [list $::env(FLOW_PART_VIEWS)/sre_part_CORNER.lib]
set ::clock_tree_built 1
open_block final $corner
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

# the final stage's extraction serves every corner, since the kit has one set of rules; the constraints are
# read again so that the port budgets count from the extracted clock arrival
read_spef $::flow(build)/final.spef
read_sdc $::flow(sdc)

file mkdir $out
set name "sre_top_[string tolower $corner]"
write_timing_model -library_name $name $out/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/sre_top.lef
}
