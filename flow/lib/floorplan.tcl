proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# the first instance whose name matches pattern, or an error, so that a renamed unit stops the floorplan
proc pick_macro {macros pattern} {
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} { return $inst }
  }
  error "no macro matches $pattern"
}

proc place_macro_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# tracks of a vertical layer between x0 and x1 that keep clear of the spans in keepouts ({x0 x1} pairs)
proc free_tracks {layer x0 x1 keepouts} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach track [$grid getGridX] {
    set x [microns $track]
    if {$x < $x0 || $x > $x1} continue
    set clear 1
    foreach span $keepouts {
      lassign $span left right
      if {$x >= $left && $x <= $right} { set clear 0; break }
    }
    if {$clear} { lappend tracks $x }
  }
  return $tracks
}

# pins spread evenly over x0..x1 in the order given, each on the nearest free track
proc place_pin_row {names edge layer x0 x1 keepouts} {
  set tracks [free_tracks $layer $x0 $x1 $keepouts]
  set die [[ord::get_db_block] getDieArea]
  set y [microns [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
  set count [llength $names]
  if {[llength $tracks] < $count} { error "$count pins do not fit on $layer between $x0 and $x1" }
  set used -1
  for {set i 0} {$i < $count} {incr i} {
    set target [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}]
    set best [expr {$used + 1}]
    for {set t $best} {$t < [llength $tracks]} {incr t} {
      if {abs([lindex $tracks $t] - $target) < abs([lindex $tracks $best] - $target)} { set best $t }
      if {[lindex $tracks $t] > $target} break
    }
    if {[llength $tracks] - $best < $count - $i} { set best [expr {[llength $tracks] - ($count - $i)}] }
    set used $best
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list [lindex $tracks $best] $y] -force_to_die_boundary
  }
}

# the spans of a set of straps (power and ground side by side) across the core
proc strap_spans {x0 x1 offset pitch width spacing} {
  set spans {}
  for {set x [expr {$x0 + $offset}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    lappend spans [list [expr {$x - $spacing}] [expr {$x + 2 * $width + 2 * $spacing}]]
  }
  return $spans
}

# The router reaches a macro pin only on a track of its layer, so a macro's y is lowered until its first
# signal pin on that layer lies on a horizontal track.
proc track_aligned_y {master y layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set tracks [$grid getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        set offset [expr {([$box yMin] + [$box yMax]) / 2}]
        set origin [ord::microns_to_dbu $y]
        set lead [expr {($origin + $offset - [lindex $tracks 0]) % $pitch}]
        return [microns [expr {$origin - $lead}]]
      }
    }
  }
  error "[$master getName] has no signal pin on $layer"
}

# A port that meets logic (a gate or a flop, not a buffer or inverter) gets a buffer of its own, placed inside
# the core next to its pin and kept from repair, so that every port that switches sees exactly one buffer.
proc buffer_logic_ports {master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set logic 0
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue

    set base [string trimright [regsub -all {[][]+} [$bterm getName] _] _]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${base}_port_buffer"]
    set inner [odb::dbNet_create $block "${base}_port_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$cell findITerm A] connect [expr {$input ? $net : $inner}]
    [$cell findITerm Y] connect [expr {$input ? $inner : $net}]

    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set_dont_touch [get_cells [$cell getName]]
    incr count
  }
  puts "buffer_logic_ports: $count ports buffered"
  return $count
}
