source $::env(FLOW_SETUP)

set ::clock_tree_built 1
open_block 6_eco
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

filler_placement $::route(fillers)
check_placement

# supplies: the top's cells on VDD, the partitions on VDD_SNAP, every cell on VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNAP -inst_pattern {u_part[0-7]} -pin_pattern {^VDD_SNAP$} -power
add_global_connection -net VSS -inst_pattern {u_part[0-7]} -pin_pattern {^VSS$} -ground
global_connect

# a supply pin left open would pass the router and show only at sign-off
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] supply pins on no net, first [lrange $open_pins 0 4]"
}

save_stage final
extract_parasitics -ext_model_file $::platform(dir)/rcx_patterns.rules
write_spef $::flow(build)/final.spef
read_spef $::flow(build)/final.spef
read_sdc $::flow(sdc)
report_stage final
report_top_clock final SS [lindex $::flow(macro_libs) 0]
