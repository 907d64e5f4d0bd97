source $::env(FLOW_SETUP)
source scripts/handoff_open.tcl

set out $::env(HANDOFF_OUT)
set level $::flow(block)
file mkdir $out
open_final TT $::env(HANDOFF_SDC)

# netlist with the supply pins of every cell and macro
write_verilog -include_pwr_gnd $out/${level}_pg.v

# The platform gives M8 and M9 no resistance, which stops the analysis, so the top gets the extraction rules'
# figures as in its early drop analysis.
if {[info exists ::ir(m8_resistance)]} {
  set_layer_rc -layer M8 -resistance $::ir(m8_resistance)
  set_layer_rc -layer M9 -resistance $::ir(m9_resistance)
}

# workload power
# The timer's power at TT, with its default activity, gives each cell its share of the level's own power, and
# the shares are scaled to the workload's total. Each macro gets its workload power outright: an SRAM as if
# accessed every cycle, a partition its whole workload.
set macro_master [expr {$level eq "sre_top" ? "sre_part" : "fakeram_256x64"}]
set macro_mw $::env(HANDOFF_MACRO_MW)
set own_mw $::env(HANDOFF_OWN_MW)
set scene [lindex [sta::scenes] 0]
set shares {}
set timer_w 0.0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $macro_master} continue
  set power [lindex [sta::instance_power $cell $scene] 3]
  if {$power <= 0} continue
  lappend shares [get_full_name $cell] $power
  set timer_w [expr {$timer_w + $power}]
}
set macros [lmap inst [macros_of $macro_master] { $inst getName }]
if {$timer_w <= 0 || ![llength $macros]} { error "handoff_ir: no power in $level ($timer_w W, [llength $macros] macros)" }

# sources: the top's feed points as the sign-off reads them, and the partition's own M6 pins
# The file holds three points on every M9 strap under each bump, as the grid's script wrote them. Any other line
# would be a setting of the sign-off that this analysis does not follow, so it stops the run.
if {$level eq "sre_top"} {
  set points {}
  set net ""
  set number 0
  set file [open $::env(HANDOFF_SOURCES)]
  foreach line [split [read $file] "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line] || $line eq {[power]} || $line eq "\]"} continue
    if {[regexp {^sources\.(\w+) = \[$} $line -> net]} continue
    if {$net ne "" && [regexp {^\s*\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\],?$} $line -> layer x y]} {
      dict lappend points $net [list $layer $x $y]
      continue
    }
    error "handoff_ir: line $number of $::env(HANDOFF_SOURCES) not read: $line"
  }
  close $file
}

# the typical corner's supply
set volts 0.7
set nets [expr {$level eq "sre_top" ? {VDD VDD_SNAP VSS} : {VDD_SNAP VSS}}]

# every point on a wire of its net, on the net's highest layer, where the analyzer puts its sources
# A point is fed as a square of one database unit. Squares up to 0.1 um read the same drop.
if {$level eq "sre_top"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set point_size [expr {1.0 / $dbu}]
  foreach net $nets {
    if {![dict exists $points $net]} { error "handoff_ir: no feed points for $net in $::env(HANDOFF_SOURCES)" }
    set boxes {}
    set top_level 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set top_layer [$layer getName]
        }
      }
    }
    set feeds($net) {}
    foreach point [dict get $points $net] {
      lassign $point layer x y
      if {$layer ne $top_layer} { error "handoff_ir: $net point ($x, $y) on $layer, not on the net's top layer $top_layer" }
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set on_wire 0
      foreach box $boxes {
        lassign $box box_layer left bottom right top
        if {$box_layer eq $layer && $px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
          set on_wire 1
          break
        }
      }
      if {!$on_wire} { error "handoff_ir: $net point ($x, $y) is on no $layer wire of the net" }
      lappend feeds($net) [list $x $y]
    }
    set feed_layer($net) $top_layer
  }
}

set report [open $out/ir.rpt w]
puts $report "level $level"
puts $report "corner TT"
puts $report [format "timer_own_mw %.2f" [expr {$timer_w * 1e3}]]
puts $report "macros [llength $macros] $macro_master"
if {$level eq "sre_top"} {
  foreach net $nets {
    puts $report "sources $net [llength $feeds($net)] points on $feed_layer($net) from $::env(HANDOFF_SOURCES)"
  }
}
foreach {load factor} {workload 1.0 workload_x1.25 1.25} {
  set scale [expr {$factor * $own_mw * 1e-3 / $timer_w}]
  foreach {name power} $shares { set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}] }
  foreach name $macros { set_pdnsim_inst_power -inst $name -power [expr {$factor * $macro_mw * 1e-3}] }
  set total_mw [expr {$factor * ($own_mw + [llength $macros] * $macro_mw)}]
  puts $report [format "%s own_mw %.2f macro_mw %.2f total_mw %.2f" $load [expr {$factor * $own_mw}] \
    [expr {$factor * $macro_mw}] $total_mw]

  foreach net $nets {
    set supply [expr {$net eq "VSS" ? 0.0 : $volts}]
    set options {}
    if {$level eq "sre_top"} {
      set file $out/$net.vsrc
      set sources [open $file w]
      foreach point $feeds($net) {
        lassign $point x y
        puts $sources "$x, $y, $point_size, $supply"
      }
      close $sources
      set options [list -vsrc $file]
    }
    set voltages $out/${net}_$load.csv
    analyze_power_grid -net $net {*}$options -voltage_file $voltages -error_file $out/${net}_$load.errors

    # worst pin against the supply, from the voltage of every instance pin on the net
    set worst 0.0
    set where ""
    set count 0
    set csv [open $voltages]
    gets $csv
    while {[gets $csv line] >= 0} {
      set fields [split $line ","]
      set drop [expr {abs([lindex $fields end] - $supply)}]
      incr count
      if {$drop > $worst} {
        set worst $drop
        set where [lindex $fields 0]/[lindex $fields 1]
      }
    }
    close $csv
    if {!$count} { error "handoff_ir: no pin voltages for $net in $voltages" }
    puts $report [format "%s %s pins %d worst_drop_mv %.2f drop_pct %.2f at %s" $load $net $count \
      [expr {$worst * 1e3}] [expr {100 * $worst / $volts}] $where]
    file delete $voltages
  }
}
if {$level eq "sre_part"} {
  puts $report "VDD not in the partition, whose cells and SRAMs are all on VDD_SNAP"
}
close $report
puts "handoff_ir: $level written to $out/ir.rpt"
