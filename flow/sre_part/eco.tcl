source $::env(FLOW_SETUP)

# Setup and then hold are repaired once more on the extracted routes, at the slow and the fast corner together.
# Setup is repaired to a margin of ::place(eco_setup_margin) by sizing and buffering, and hold to
# ::hold(eco_margin) by delay buffers on the lane inputs and the SRAM inputs, the ends whose hold the route
# moved. Unchanged cells keep their place and their wires, and only the nets of new, resized or moved cells are
# routed again.
set ::clock_tree_built 1
open_block 6_route $::hold(corners)
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]
read_extracted 6_eco_before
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
repair_timing -setup -setup_margin $::place(eco_setup_margin)
repair_timing -hold -hold_margin $::hold(eco_margin)

# legalization with every unchanged cell locked, so that no routed neighbour moves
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

# nets of new, resized or moved cells
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# The router can stop on a pin without an access point (DRT-1231) on a net that the repair did not touch. Every
# signal wire is then taken up and the whole block routed again on the same guides.
set drc_report $::flow(build)/reports/6_eco_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_time_limit $::route(time_limit)} message]} {
  puts "eco: detailed route stopped ($message), every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $drc_report -droute_time_limit $::route(time_limit)
}
check_placement
connect_supplies $::pdn(power) $::pdn(ground)

# the database and the DEF are written before extraction, which drops the router's patches
save_stage 6_eco
read_extracted 6_eco
report_stage 6_eco
if {[info exists ::cts(macro)]} {
  report_clock_tree 6_eco [hung_clock_pins $::cts(macro) $::cts(macro_pin)]
}
