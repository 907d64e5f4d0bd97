source $::env(FLOW_SETUP)
source scripts/report_flow_checks.tcl

# a saved routed stage with one known fault, for showing that the flow gate fails
set ::clock_tree_built 1
open_block $::env(FLOW_STAGE)
source $::flow(dir)/clock.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set fault $::env(FLOW_FAULT)

switch $fault {
  unconstrained {
    unset_input_delay -clock clk [get_ports scan_en]
  }
  unmatched {
    set_false_path -to [get_ports no_such_port]
  }
  unrouted {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} break
    }
    odb::dbWire_destroy [$net getWire]
    puts "flow_check_faults: wire of [$net getName] removed"
  }
  supply {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} break
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
    }
    puts "flow_check_faults: power pin of [$inst getName] left open"
  }
  macros {
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    lassign [[lindex $macros 0] getOrigin] x y
    [lindex $macros 1] setPlacementStatus PLACED
    [lindex $macros 1] setLocation [expr {$x + 540}] $y
    [lindex $macros 1] setPlacementStatus FIRM
    puts "flow_check_faults: [[lindex $macros 1] getName] moved onto [[lindex $macros 0] getName]"
  }
  default {
    error "flow_check_faults: no fault $fault"
  }
}
report_flow_checks $::env(FLOW_STAGE) $::env(FLOW_CHECK_OUT)
