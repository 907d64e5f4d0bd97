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
