source $::env(FLOW_SETUP)

# Setup and then hold are repaired on the extracted routes, with the slow and the fast corner loaded together so
# that no hold buffer costs the slow corner its setup. The kit has one set of extraction rules, so one
# extraction serves both.
set ::flow(macro_libs) [list $::env(FLOW_PART_VIEWS)/sre_part_CORNER.lib]
set ::clock_tree_built 1
open_block 6_route {SS FF}
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $::flow(build)/6_route.spef
read_spef -corner ff $::flow(build)/6_route.spef
read_sdc $::flow(sdc)
report_stage 6_eco_before

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the guides are not kept in the database, so they are made again before the incremental session
set_routing_layers -signal $::place(layers)
global_route -allow_congestion
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $::place(setup_margin)
repair_timing -hold -hold_margin $::eco(hold_margin)

# Cells that kept their master are locked while the new and resized ones are legalized, so that no routed
# neighbour moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# every net of a new, resized or moved cell is routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion

# The router can stop on a pin without an access point (DRT-1231) on a net that the repair did not touch. Every
# signal wire is then taken up and the whole top routed again on the same guides.
set route_options [list -output_drc $::flow(build)/reports/6_eco_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer $::route(top_layer) -droute_time_limit $::route(time_limit)]
if {[catch {detailed_route {*}$route_options} message]} {
  puts "eco: detailed route stopped ($message), every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route {*}$route_options
}
check_placement
global_connect

save_stage 6_eco
extract_parasitics -ext_model_file $::platform(dir)/rcx_patterns.rules
write_spef $::flow(build)/6_eco.spef
read_spef -corner ss $::flow(build)/6_eco.spef
read_spef -corner ff $::flow(build)/6_eco.spef
read_sdc $::flow(sdc)
report_stage 6_eco
