source flow/sre_top/setup.tcl
open_block 2_floorplan

# The platform gives M8 and M9 no resistance, which stops the analysis, so they get the extraction rules' figures.
set_layer_rc -layer M8 -resistance $::ir(m8_resistance)
set_layer_rc -layer M9 -resistance $::ir(m9_resistance)

# partitions at their estimated power
set partitions [macros_of sre_part]
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::ir(part_mw) * 1e-3}]
}

# the top's own power by region, spread evenly over the taps of each region
set lane_south $::floorplan(lane_strip)
set lane_north [expr {$::floorplan(north_row_y) + $::floorplan(part_height)}]
set taps {spine {} lanes {} channels {}}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::platform(tap)} continue
  set y [expr {[[$inst getBBox] yMin] / 1000.0}]
  if {$y < $lane_south || $y >= $lane_north} {
    dict lappend taps lanes $inst
  } elseif {$y >= $::floorplan(spine_y) && $y < $::floorplan(north_row_y)} {
    dict lappend taps spine $inst
  } else {
    dict lappend taps channels $inst
  }
}
dict for {region insts} $taps {
  set power [expr {$::ir(top_mw) * 1e-3 * $::ir(${region}_share) / [llength $insts]}]
  foreach inst $insts { set_pdnsim_inst_power -inst [$inst getName] -power $power }
  puts "ir: $region takes [expr {100 * $::ir(${region}_share)}]% of $::ir(top_mw) mW over [llength $insts] taps"
}
puts "ir: [llength $partitions] partitions at $::ir(part_mw) mW each"

# one source file a net: every bump of the net, fed over its whole pad
set bumps {}
set map [open $::flow(dir)/bump_map.csv]
foreach line [split [read $map] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "bump,*" $line]} continue
  lappend bumps [split $line ","]
}
close $map

file mkdir $::flow(build)/ir
foreach net {VDD VDD_SNAP VSS} {
  set file $::flow(build)/ir/$net.vsrc
  set volts [expr {$net eq "VSS" ? 0.0 : $::ir(volts)}]
  set out [open $file w]
  foreach bump $bumps {
    lassign $bump name bump_net x y pad
    if {$bump_net eq $net} { puts $out "$x, $y, $pad, $volts" }
  }
  close $out
  analyze_power_grid -net $net -vsrc $file -voltage_file $::flow(build)/ir/$net.voltage.csv \
    -error_file $::flow(build)/ir/$net.errors
}
