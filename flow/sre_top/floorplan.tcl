source flow/sre_top/setup.tcl
open_block ""

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::dbu)} }

# die
initialize_floorplan -site $::platform(site) \
  -die_area [list 0 0 $::floorplan(die_width) $::floorplan(die_height)] \
  -core_area [list $::floorplan(core_inset) $::floorplan(core_inset) \
    [expr {$::floorplan(die_width) - $::floorplan(core_inset)}] [expr {$::floorplan(die_height) - $::floorplan(core_inset)}]]
source $::platform(dir)/openRoad/make_tracks.tcl

# partitions
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sre_part"} continue
  $inst getName
}]]
if {[llength $partitions] != 8} { error "expected eight sre_part instances, found [llength $partitions]" }

set master [[$block findInst [lindex $partitions 0]] getMaster]
foreach {size planned} [list [$master getWidth] $::floorplan(part_width) [$master getHeight] $::floorplan(part_height)] {
  if {$size != [dbu $planned]} { error "sre_part is [expr {$size / double($dbu)}] um where the floorplan plans $planned" }
}

# row N west to east as drawn, row S mirrored about the x axis so that its lane edge faces south
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$::floorplan(west_margin) + $column * ($::floorplan(part_width) + $::floorplan(channel))}]
  if {$index < 4} {
    place_macro_fixed [$block findInst $name] $x $::floorplan(north_row_y) R0
  } else {
    place_macro_fixed [$block findInst $name] $x $::floorplan(south_row_y) MX
  }
}

# scan flops
top_scan_swap $::scan(enable) $::scan(keep)

# Synthesis maps every clock gate to the RVT ICGx2, whose enable setup is 63 ps at SS. The gates are clocked a
# gated tree ahead of their registers, which leaves the enables from the memory port short, so every gate
# takes the LVT twin, which asks 47 ps.
set swapped_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    incr swapped_gates
  }
}
puts "clock gates: $swapped_gates swapped to LVT"

# Every partition output must reach its clamp and nothing else, since the partition's rail can be off. Its net
# and the clamp are kept from repair, which would otherwise buffer the net or merge the clamp into the gate
# that follows it.
set kept_nets 0
foreach name $partitions {
  set partition [$block findInst $name]
  foreach iterm [$partition getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    $net setDoNotTouch 1
    incr kept_nets
    foreach load [$net getITerms] {
      if {[$load getInst] ne $partition} { [$load getInst] setDoNotTouch 1 }
    }
  }
}
puts "partition outputs: $kept_nets nets and their clamps kept from repair"

# rows beside the partitions, with taps
tapcell -distance $::floorplan(tap_distance) -tapcell_master $::platform(tap) -endcap_master $::platform(tap) \
  -halo_width_x $::floorplan(part_halo) -halo_width_y $::floorplan(part_halo)

# channels and margins beside the partitions
# Global placement otherwise fills these narrow rows with spine logic, far from its registers. Soft
# blockages keep it out and still let repair put buffers there.
set bands [list [list $::floorplan(south_row_y) $::floorplan(spine_y)] \
  [list $::floorplan(north_row_y) [expr {$::floorplan(north_row_y) + $::floorplan(part_height)}]]]
set gaps [list [list 0 $::floorplan(west_margin)]]
for {set column 0} {$column < 4} {incr column} {
  set left [expr {$::floorplan(west_margin) + $column * ($::floorplan(part_width) + $::floorplan(channel)) + $::floorplan(part_width)}]
  set right [expr {$column < 3 ? $left + $::floorplan(channel) : $::floorplan(die_width)}]
  lappend gaps [list $left $right]
}
foreach band $bands {
  foreach gap $gaps {
    set blockage [odb::dbBlockage_create $block [dbu [lindex $gap 0]] [dbu [lindex $band 0]] \
      [dbu [lindex $gap 1]] [dbu [lindex $band 1]]]
    $blockage setSoft
  }
}

# lane strip regions
# The clamps of rb_wdata, rb_shift and rb_load, their enable register and the shift counter of each partition
# are held to the lane strip beside it, next to its lane pins, and so is every cell that drives a lane pin. The
# clamps of the spine outputs have an enable of their own at the inner edge, which stays free. The clamps of the
# spine and scan outputs stay free to sit at the partition's inner edge. The placer closes a region that holds
# cells to all others, so the spine stays free for every other cell, and the blockages above keep those out
# of the channels.
proc make_region {name llx lly urx ury} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
  return [odb::dbGroup_create $region $name]
}
set north_strip_y [expr {$::floorplan(north_row_y) + $::floorplan(part_height)}]
set lane_groups {}
for {set partition 0} {$partition < 8} {incr partition} {
  set left [expr {$::floorplan(west_margin) + ($partition % 4) * ($::floorplan(part_width) + $::floorplan(channel))}]
  set right [expr {$left + $::floorplan(part_width)}]
  if {$partition < 4} {
    lappend lane_groups [make_region lane_$partition $left $north_strip_y $right $::floorplan(die_height)]
  } else {
    lappend lane_groups [make_region lane_$partition $left 0 $right $::floorplan(lane_strip)]
  }
}

# the partition of a lane pin that the cell drives, directly or through one gate, or -1
proc lane_port_partition {net} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^(rb_\w+)\[(\d+)\]$} [$bterm getName] -> port bit]} {
      return [expr {$bit / [dict get {rb_rdata 128 rb_wdata 128 rb_shift 16 rb_load 16} $port]}]
    }
  }
  return -1
}
proc lane_partition {inst depth} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set partition [lane_port_partition $net]
    if {$partition >= 0 || $depth == 0} { return $partition }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set partition [lane_partition [$iterm getInst] 0]
      if {$partition >= 0} { return $partition }
    }
  }
  return -1
}

set lane_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set partition -1
  foreach pattern $::floorplan(lane_registers) {
    if {[regexp $pattern $name -> partition]} break
  }
  if {$partition < 0} {
    set depth [regexp $::floorplan(lane_clamps) $name]
    set partition [lane_partition $inst $depth]
  }
  if {$partition >= 0} { dict set lane_of $name $partition }
}

# The placer keeps other cells out of a fence, so the logic that feeds only one strip's cells joins that strip
# too; otherwise the counters' increment logic would sit outside and its wires would run to the fence and back.
for {set pass 0} {$pass < $::floorplan(lane_cone_depth)} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $lane_of $name] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set partition -1
    set loads 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]]} { set partition -2; break }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [[$iterm getInst] getName]
        if {![dict exists $lane_of $load]} { set partition -2; break }
        set load_partition [dict get $lane_of $load]
        if {$partition == -1} { set partition $load_partition }
        if {$partition != $load_partition} { set partition -2; break }
        incr loads
      }
      if {$partition == -2} break
    }
    if {$partition >= 0 && $loads > 0} {
      dict set lane_of $name $partition
      incr added
    }
  }
  if {$added == 0} break
}

# the lane counters' completion sits at the spine's centre, halfway to every strip
set centre_x [expr {$::floorplan(die_width) / 2.0}]
set centre_y [expr {$::floorplan(spine_y) + $::floorplan(spine) / 2.0}]
set half [expr {$::floorplan(centre_box) / 2.0}]
set centre_group [make_region spine_centre [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
  [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
foreach inst [$block getInsts] {
  if {[regexp $::floorplan(centre_registers) [$inst getName]]} { $centre_group addInst $inst }
}

# memory write port
# The output buffer's registers, gates and read pointer stand at the east end beside the mem_wr pins, because
# their data reaches the pins in the half cycle that the port leaves inside, while the words reach them in a
# whole cycle.
lassign $::floorplan(write_port_box) port_width port_height port_gap
set port_y [expr {$::floorplan(spine_y) + $::floorplan(spine) / 2.0 + 1.0}]
set port_x [expr {$::floorplan(die_width) - $port_gap - $port_width}]
set port_group [make_region write_port $port_x $port_y [expr {$port_x + $port_width}] [expr {$port_y + $port_height}]]
set port_members 0
foreach inst [$block getInsts] {
  if {[regexp $::floorplan(write_port_registers) [$inst getName]]} {
    $port_group addInst $inst
    incr port_members
  }
}
puts "write port: $port_members cells beside the mem_wr pins"

set members 0
dict for {name partition} $lane_of {
  [lindex $lane_groups $partition] addInst [$block findInst $name]
  incr members
}
puts "lane strips: $members cells beside their partitions"

# lane pins over their partition, in the order of its own pins
proc lane_bit {port index partition} {
  set width [dict get {rb_rdata 128 rb_wdata 128 rb_shift 16 rb_load 16} $port]
  expr {$partition * $width + $index}
}
foreach name $partitions {
  regexp {(\d+)$} $name -> partition
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(rb_\w+)\[(\d+)\]$} $pin -> port index]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$partition < 4 ? $::floorplan(die_height) : 0.0}]
    place_pin -pin_name "$port\[[lane_bit $port $index $partition]\]" -layer M5 \
      -location [list $x $y] -pin_size {0.024 0.5} -force_to_die_boundary
  }
}

# east edge pins: a column of M4 and M6 tracks, filled from a start toward north or south
set east_x $::floorplan(die_width)
proc place_east {ports start direction} {
  set offsets {M4 0.012 M6 0.016}
  set sizes {M4 {0.5 0.024} M6 {0.5 0.032}}
  set step [expr {$direction eq "north" ? 1 : -1}]
  set slot 0
  foreach port $ports {
    set layer [expr {$slot % 2 ? "M6" : "M4"}]
    set row [expr {$slot / 2}]
    set y [expr {$start + $step * $row * $::floorplan(pin_pitch)}]
    set pitch [expr {$layer eq "M4" ? 0.048 : 0.064}]
    set y [expr {round(($y - [dict get $offsets $layer]) / $pitch) * $pitch + [dict get $offsets $layer]}]
    place_pin -pin_name $port -layer $layer -location [list $::east_x $y] -pin_size [dict get $sizes $layer] \
      -force_to_die_boundary
    incr slot
  }
  return [expr {$start + $step * ($row + 1) * $::floorplan(pin_pitch)}]
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set middle [expr {$::floorplan(spine_y) + $::floorplan(spine) / 2.0}]
place_pin -pin_name clk -layer M6 -location [list $east_x [expr {round(($middle - 0.016) / 0.064) * 0.064 + 0.016}]] -pin_size {0.5 0.032} \
  -force_to_die_boundary

place_east [list mem_wr_valid mem_wr_ready {*}[bus mem_wr_data 256]] [expr {$middle + 1.0}] north
place_east [list mem_rd_valid mem_rd_ready {*}[bus mem_rd_data 256]] [expr {$middle - 1.0}] south

set above [expr {$::floorplan(north_row_y) + 2.0}]
set above [place_east [list pclk prst_n apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 12] {*}[bus apb_pwdata 32] \
  {*}[bus apb_prdata 32] apb_pready apb_pslverr apb_irq] $above north]
place_east {frz_trig frz_req frz_ack} [expr {$above + 2.0}] north

set below [expr {$::floorplan(spine_y) - 2.0}]
set below [place_east {rst_n pwr_snap_en pwr_snap_good test_mode scan_en} $below south]
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
place_east [concat [bus scan_in $scan_ports] [bus scan_out $scan_ports]] [expr {$below - 2.0}] south

source $::flow(dir)/pdn.tcl
foreach net {VDD VDD_SNAP VSS} { check_power_grid -net $net -error_file $::flow(build)/reports/grid_$net.rpt }

save_stage 2_floorplan
