source $::env(FLOW_SETUP)

# Threshold flavour on the extracted routes of the ECO
# The ECO decides on its session's timing before it routes the changed nets again, and on the memory port's read
# data into the splitter's beat registers that timing read several ps better than the extraction after the
# routes (run T21). The sign-off also counts the port budgets from a later register than the flow does at SS,
# because its mean takes in the partitions' own registers, which the partition's timing view does not show: it
# read that class 4 ps worse than the flow (run T21). Here, on the ECO's own extraction, cells on ends under the
# setup margin take their LVT twin where their pins keep the hold margin and a guard at FF, with the same extra
# hold on mem_rd_data as in the ECO. A twin has the same footprint and pins, so no wire changes and the
# extraction stays valid; each swap is judged on the timing after the ones before it.
set ::flow(macro_libs) [list $::env(FLOW_PART_VIEWS)/sre_part_CORNER.lib]
set ::clock_tree_built 1
# the scan ports are timed here as in the ECO (sre_top_func.sdc)
set ::flow_scan_timed 1
open_block 6_eco {SS FF}
source $::flow(dir)/clock.tcl
source $::flow(dir)/swap.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $::flow(build)/6_eco.spef
read_spef -corner ff $::flow(build)/6_eco.spef
read_sdc $::flow(sdc)
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::eco(port_hold_margin)}] [get_ports mem_rd_data*]
report_stage 6_vt_before

set swapped [swap_to_lvt $::vt(setup_margin) $::eco(hold_margin) $::vt(hold_guard) vt]
set restored [restore_hold $swapped $::eco(hold_margin) vt]
puts "vt: [expr {[llength $swapped] - [llength $restored]}] cells to LVT in place"

save_stage 6_vt
read_sdc $::flow(sdc)
report_stage 6_vt
