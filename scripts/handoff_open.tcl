# the final layout at one corner with a mode's constraints as they stand, the top's partitions as their views of
# the same corner
proc open_final {corner sdc} {
  set tag [string tolower $corner]
  if {$::flow(block) eq "sre_top"} {
    set ::flow(macro_libs) [list $::env(FLOW_PART_VIEWS)/sre_part_CORNER.lib]
  }
  set ::clock_tree_built 1
  read_lef $::platform(tech_lef)
  foreach file [cell_lefs $::flow(vts)] { read_lef $file }
  foreach file $::flow(macro_lefs) { read_lef $file }
  set ::flow(views) [string map [list CORNER $tag] $::flow(macro_libs)]
  foreach file [concat [cell_libs $::flow(vts) $corner] $::flow(views)] { read_liberty $file }
  read_db $::flow(build)/final.odb
  source $::platform(dir)/setRC.tcl
  source $::flow(dir)/clock.tcl
  set_thread_count $::flow(threads)

  # The final stage's extraction serves every corner, because the kit has one set of extraction rules. The
  # constraints are read without flow_test_free, so the test pins are held as the mode holds them at sign-off.
  read_spef $::flow(build)/final.spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
