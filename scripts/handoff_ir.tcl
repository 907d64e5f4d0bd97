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

# sources: the top's bumps, each over its whole pad as in the early analysis, and the partition's own M6 pins
if {$level eq "sre_top"} {
  set bumps {}
  set map [open $::flow(dir)/bump_map.csv]
  foreach line [split [read $map] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "bump,*" $line]} continue
    lappend bumps [split $line ","]
  }
  close $map
}

# the typical corner's supply
set volts 0.7
set nets [expr {$level eq "sre_top" ? {VDD VDD_SNAP VSS} : {VDD_SNAP VSS}}]

set report [open $out/ir.rpt w]
puts $report "level $level"
puts $report "corner TT"
puts $report [format "timer_own_mw %.2f" [expr {$timer_w * 1e3}]]
puts $report "macros [llength $macros] $macro_master"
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
      foreach bump $bumps {
        lassign $bump name bump_net x y pad
        if {$bump_net eq $net} { puts $sources "$x, $y, $pad, $supply" }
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
