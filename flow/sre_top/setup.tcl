foreach file {setup floorplan pdn scan report} { source flow/lib/$file.tcl }

set ::flow(block) sre_top
set ::flow(dir) flow/sre_top
set ::flow(build) $::env(FLOW_BUILD)
set ::flow(netlist) $::env(FLOW_NETLIST)
set ::flow(threads) $::env(FLOW_THREADS)
set ::flow(sdc) constraints/sre_top_func.sdc
set ::flow(vts) $::env(FLOW_VTS)
set ::flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set part_views $::env(FLOW_PART_VIEWS)
set ::flow(macro_lefs) [list $part_views/sre_part.lef]
set ::flow(macro_libs) [list $part_views/sre_part_ss.lib]

source $::flow(dir)/settings.tcl
source $::flow(dir)/scan.tcl
