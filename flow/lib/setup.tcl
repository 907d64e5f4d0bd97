set ::platform(dir) $::env(FLOW_HOME)/platforms/asap7
set ::platform(lef) $::platform(dir)/lef
set ::platform(lib) $::platform(dir)/lib/NLDM
set ::platform(tech_lef) $::platform(lef)/asap7_tech_1x_201209.lef
set ::platform(site) asap7sc7p5t
set ::platform(tap) TAPCELL_ASAP7_75t_R

# standard cell views of the threshold flavours in use (RVT, LVT, SLVT); the corner is SS, TT or FF
proc cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    set tag [string range $vt 0 end-2]
    lappend files $::platform(lef)/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

proc cell_libs {vts corner} {
  set files {}
  foreach vt $vts {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind stamp
      lappend files $::platform(lib)/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $::platform(lib)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# libraries, views and the design of a block; stage is the one before, or "" for the netlist
# With several corners each gets its own scene (ss, ff), and the first one is the corner of the clock reports.
# The word CORNER in a macro's Liberty path stands for the corner loaded (ss, tt or ff).
proc open_block {stage {corners SS}} {
  set ::flow(scene) ""
  set ::flow(corners) {}
  if {[llength $corners] > 1} {
    set ::flow(corners) [string tolower $corners]
    define_corners {*}$::flow(corners)
    set ::flow(scene) [lindex $::flow(corners) 0]
  }
  read_lef $::platform(tech_lef)
  foreach file [cell_lefs $::flow(vts)] { read_lef $file }
  foreach file $::flow(macro_lefs) { read_lef $file }
  foreach corner $corners {
    set option {}
    if {$::flow(scene) ne ""} { set option [list -corner [string tolower $corner]] }
    set macro_libs [string map [list CORNER [string tolower $corner]] $::flow(macro_libs)]
    foreach file [concat [cell_libs $::flow(vts) $corner] $macro_libs] { read_liberty {*}$option $file }
  }

  if {$stage eq ""} {
    read_verilog $::flow(netlist)
    link_design $::flow(block)
  } else {
    read_db $::flow(build)/$stage.odb
  }

  set_dont_use $::flow(dont_use)

  set ::flow_test_free 1
  read_sdc $::flow(sdc)
  source $::platform(dir)/setRC.tcl
  set_thread_count $::flow(threads)
}

# every stage leaves a database for the next one, and a DEF and a netlist for other tools
proc save_stage {stage} {
  write_db $::flow(build)/$stage.odb
  write_def $::flow(build)/$stage.def
  write_verilog $::flow(build)/$stage.v
}
