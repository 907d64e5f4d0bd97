set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)
set out $::env(CHECKS_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# libraries of one corner
# The cell Liberty sets the time unit (ps), so it is read ahead of the SRAM's, whose unit is ns.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind stamp
    read_liberty $kit/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $kit/fakeram_256x64.lib

# both levels, linked flat
read_verilog $::env(CHECKS_PART_NETLIST)
read_verilog $::env(CHECKS_TOP_NETLIST)
link_design -no_black_boxes sre_top
set partitions [get_cells -filter "ref_name == sre_part" u_part*]
if {[llength $partitions] != 8} { error "flat_timing: [llength $partitions] partitions linked, not 8" }

# parasitics
# The kit has one set of extraction rules, so the same files serve both corners.
read_spef $::env(CHECKS_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(CHECKS_PART_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# A driver without parasitics is harmless when nothing reads its net (unused inputs and carry outputs) or it
# is a tie cell. Any other is counted, and so is a driver with part of its net missing.
set unannotated {}
set partial 0
set section ""
set report [open $out/annotation.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated} $line match partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {$section eq "partial" && [regexp {^ \S} $line]} {
    incr partial
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line match name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "flat_timing: unannotated driver $name not found"
    }
    if {$net eq "" || $net eq "NULL"} continue
    set readers [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $readers] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend unannotated $name
    }
  }
}
close $report

# constraints of the mode, with the tree built
sta::set_thread_count $::env(CHECKS_THREADS)
set ::clock_tree_built 1
puts "flat_timing: reading $::env(CHECKS_SDC) at [clock format [clock seconds] -format %T]"
read_sdc $::env(CHECKS_SDC)
puts "flat_timing: constraints read at [clock format [clock seconds] -format %T]"
set_propagated_clock [all_clocks]

# The derates are set again as sign-off applies them, 5% on cells and nets and 10% on the SRAM, which has a
# typical view only, so that a mode file with other values does not change the flat figures.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# clock gates held open by the mode
# The kit's gate has only a falling table for its clock arc under ENA or SE, and the timer drops the other arc
# once that condition is known, so a gate held open (SE at 1 in shift) passes no rising edge. Such a pin is
# left free after the constraints are read, and the gate's other arc then carries the clock as in func.
set held_gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {SE ENA} {
    set pin [get_pins -of_objects $gate -filter "name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_gate_pins $pin }
  }
}
if {$::env(CHECKS_OPEN_GATES) && [llength $held_gate_pins]} {
  puts "flat_timing: [llength $held_gate_pins] clock gate pins held at 1 left free"
  set_logic_dc $held_gate_pins
}

# Paths from and to the ports form groups of their own. Their budgets count from the mean clock arrival over
# every register of the flat netlist, the partitions' included, and not from the top's own registers as at
# sign-off, so their slack is judged apart from that of the paths between registers.
group_path -name input_ports -from [all_inputs -no_clocks]
group_path -name output_ports -to [all_outputs]

# slack
puts "flat_timing: timing at [clock format [clock seconds] -format %T]"
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "unannotated_drivers [llength $unannotated] [lrange $unannotated 0 4]"
puts $summary "partly_annotated_drivers $partial"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $out/paths.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $out/ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/electrical.rpt

# registers without the active edge of any clock at their clock pin
set active_edges {}
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $active_edges $cell]} {
    set edge ""
    foreach arc_set [get_timing_edges -from $pin] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
    if {$edge eq ""} { error "flat_timing: no clock to output arc at [get_full_name $pin]" }
    dict set active_edges $cell $edge
  }
  set edge [dict get $active_edges $cell]
  incr registers
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
    lappend unclocked [get_full_name $pin]
  }
}
puts $summary "registers $registers"
puts $summary "unclocked_registers [llength $unclocked] [lrange $unclocked 0 2]"
puts $summary "open_gate_pins [expr {$::env(CHECKS_OPEN_GATES) ? [llength $held_gate_pins] : 0}]"

# unconstrained endpoints and the rest of the constraint checks
# An endpoint that only input ports with an input delay reach is unconstrained because the mode declares every
# path from them false (the scan inputs outside shift), so it is counted apart.
check_setup -verbose > $out/check_setup.rpt
set findings {}
set category ""
set check [open $out/check_setup.rpt]
while {[gets $check line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line match category]} {
    dict set findings $category {}
  } elseif {$category ne "" && [regexp {^\s+(\S+)} $line match item]} {
    dict lappend findings $category $item
  } else {
    set category ""
  }
}
close $check

set unconstrained {}
set excepted {}
set held {}
set undelayed {}
set freed_names {}
if {$::env(CHECKS_OPEN_GATES)} { set freed_names [lmap pin $held_gate_pins { get_full_name $pin }] }
dict for {category items} $findings {
  if {[string match {*input*set_input_delay*} $category]} { set undelayed $items }
}
dict for {category items} $findings {
  if {![string match {unconstrained endpoint*} $category]} {
    puts $summary "check_setup [llength $items] $category"
    continue
  }
  foreach name $items {
    if {$name in $freed_names} {
      lappend held $name
      continue
    }
    set end [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set starts [lmap start [get_fanin -to $end -startpoints_only -flat] { get_full_name $start }]
    set from_ports 1
    foreach start $starts {
      if {[string first / $start] >= 0 || $start in $undelayed} { set from_ports 0 }
    }
    if {[llength $starts] && $from_ports} {
      lappend excepted $name
    } else {
      lappend unconstrained $name
    }
  }
}
puts $summary "unconstrained_endpoints [llength $unconstrained] [lrange $unconstrained 0 2]"
puts $summary "false_path_endpoints [llength $excepted]"
puts $summary "open_gate_endpoints [llength $held]"
set register_names {}
foreach cell [all_registers -cells] { dict set register_names [get_full_name $cell] 1 }
set unconstrained_registers {}
foreach name $unconstrained {
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[dict exists $register_names $instance]} { dict set unconstrained_registers $instance 1 }
}
puts $summary "unconstrained_registers [dict size $unconstrained_registers]"
set list [open $out/unconstrained.txt w]
foreach name $unconstrained { puts $list "unconstrained $name" }
foreach name $excepted { puts $list "false_path_only $name" }
foreach name $held { puts $list "open_gate_pin $name" }
foreach name $unclocked { puts $list "unclocked $name" }
close $list

# insertion delay of clk at every flop and SRAM clock pin
# The clock figures are taken without derates, so that each is the tree's own delay at the corner.
if {$::env(CHECKS_CLOCK)} {
  unset_timing_derate
  set sinks {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] { dict set sinks [get_full_name $pin] $pin }
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    dict set sinks [get_full_name $pin] $pin
  }
  set arrivals [open $out/clock.txt w]
  set count 0
  dict for {name pin} $sinks {
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    if {[string match ICG* $cell]} continue
    set level top
    regexp {^(u_part\d+)/} $name match level
    set kind [expr {$cell eq "fakeram_256x64" ? "sram" : "register"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "flat_timing: no clk arrival at $name"
    }
    puts $arrivals [format "%s %s %.1f %.1f %s" $level $kind $early $late $name]
    incr count
  }
  close $arrivals
  puts $summary "clock_sinks $count"
}
close $summary
puts "flat_timing: $mode $corner written to $out"
