source $::env(FLOW_SETUP)
source $::flow(dir)/route_cells.tcl

set ::clock_tree_built 1
open_block 5_grt
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

# cells mirrored about their vertical axis, in the same place, so that the router reaches their pins on other
# tracks
set block [ord::get_db_block]
foreach name $::route(mirrored_cells) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "route: no cell $name to mirror" }
  set location [$inst getLocation]
  $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  $inst setLocation {*}$location
  puts "route: $name mirrored to [$inst getOrient]"
}

# the guides are not kept in the database, so the global route is made again from the same placement
set_routing_layers -signal $::place(layers)
global_route -allow_congestion -congestion_report_file $::flow(build)/reports/6_route_congestion.rpt
source $::flow(dir)/droute.tcl
detailed_route_closed $::flow(build)/reports/6_route_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer $::route(top_layer) -droute_time_limit $::route(time_limit)
check_antennas -report_file $::flow(build)/reports/6_route_antenna.rpt
global_connect
check_placement

# the database and the DEF are written before extraction, which drops the router's patches
save_stage 6_route
extract_parasitics -ext_model_file $::platform(dir)/rcx_patterns.rules
write_spef $::flow(build)/6_route.spef
read_spef $::flow(build)/6_route.spef
read_sdc $::flow(sdc)
report_stage 6_route
report_top_clock 6_route SS [lindex $::flow(macro_libs) 0]
