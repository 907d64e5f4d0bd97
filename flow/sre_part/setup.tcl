foreach file {setup floorplan pdn scan clock report} { source flow/lib/$file.tcl }

set ::flow(block) sre_part
set ::flow(dir) flow/sre_part
set ::flow(build) $::env(FLOW_BUILD)
set ::flow(netlist) $::env(FLOW_NETLIST)
set ::flow(threads) $::env(FLOW_THREADS)
set ::flow(sdc) constraints/sre_part_func.sdc
set ::flow(vts) $::env(FLOW_VTS)
set ::flow(macro_lefs) [list $::platform(lef)/fakeram_256x64.lef]
set ::flow(macro_libs) [list $::platform(lib)/fakeram_256x64.lib]
set ::flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source $::flow(dir)/settings.tcl
