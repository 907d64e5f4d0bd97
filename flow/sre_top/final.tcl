source $::env(FLOW_SETUP)

set ::clock_tree_built 1
open_block 6_vt
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]

# fill: decaps of both flavours first, fillers in what is left
# The router reaches into the empty rows with M1 wires and V1 landings. A decap whose own M1, grown by 0.031 um,
# meets such a shape is taken out again before the fillers go in. That is the end-of-line keep-out of M1 in the
# technology LEF, the widest of its M1 spacings, and the kit's spacing between short M1 edges.
# Decaps under any clock wire come out as well, because their M1 loads the tree in the extraction. Under every
# clock wire they raised the mean clock arrival, and with it each port budget, by 2.5 ps at SS (run T15).
set decaps {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
filler_placement -prefix FILL_ [concat $decaps $::route(fillers)]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clearance [expr {round(0.031 * $dbu)}]

# shapes to keep clear, in bins of one micron
array set kept {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set layers {M1 V1}
  if {[$net getSigType] eq "CLOCK"} { set layers * }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set boxes {}
    if {![$shape isVia]} {
      if {$layers eq "*" || [[$shape getTechLayer] getName] in $layers} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } else {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        if {$layers ne "*" && [[$box getTechLayer] getName] ni $layers} continue
        lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend box [expr {$layers eq "*"}]
      for {set bx [expr {($x0 - $clearance) / $dbu}]} {$bx <= ($x1 + $clearance) / $dbu} {incr bx} {
        for {set by [expr {($y0 - $clearance) / $dbu}]} {$by <= ($y1 + $clearance) / $dbu} {incr by} {
          lappend kept($bx,$by) $box
        }
      }
    }
  }
}

# decaps whose M1, grown by the clearance, meets a kept shape
set placed 0
set crowded {}
set under_clock 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $decaps} continue
  incr placed
  set transform [$inst getTransform]
  set hits {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M1"} continue
    set rect [$obstruction getBox]
    $transform apply $rect
    set x0 [expr {[$rect xMin] - $clearance}]
    set y0 [expr {[$rect yMin] - $clearance}]
    set x1 [expr {[$rect xMax] + $clearance}]
    set y1 [expr {[$rect yMax] + $clearance}]
    for {set bx [expr {$x0 / $dbu}]} {$bx <= $x1 / $dbu} {incr bx} {
      for {set by [expr {$y0 / $dbu}]} {$by <= $y1 / $dbu} {incr by} {
        if {![info exists kept($bx,$by)]} continue
        foreach box $kept($bx,$by) {
          lassign $box kx0 ky0 kx1 ky1 clock
          if {$kx0 < $x1 && $kx1 > $x0 && $ky0 < $y1 && $ky1 > $y0} { lappend hits $clock }
        }
      }
    }
  }
  if {![llength $hits]} continue
  lappend crowded $inst
  if {0 ni $hits} { incr under_clock }
}
foreach inst $crowded { odb::dbInst_destroy $inst }
array unset kept

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $decaps} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "final: %d decaps placed, %d taken out beside routed M1 or V1 and %d more under clock wires,\
  %d left on %.1f um2" $placed [expr {[llength $crowded] - $under_clock}] $under_clock \
  [expr {$placed - [llength $crowded]}] $area]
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
