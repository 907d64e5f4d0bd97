source flow/sre_part/setup.tcl
open_block ""

initialize_floorplan -die_area $::floorplan(die) -core_area $::floorplan(core) -site $::platform(site)
source $::platform(dir)/openRoad/make_tracks.tcl
set_routing_layers -signal $::place(layers)

lassign $::floorplan(core) core_left core_bottom core_right core_top

# sram columns
# Bits 63:0 sit in the west column and 127:64 in the east one. The checkpoint banks take the two north places
# and the FIFO the south one, nearest the spine. The west column is mirrored so that its pins face east.
set srams [macros_of fakeram_256x64]
if {[llength $srams] != 6} { error "expected 6 fakeram_256x64, found [llength $srams]" }
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set width [microns [[[lindex $srams 0] getMaster] getWidth]]
set east_x [expr {$core_left + floor(($core_right - $core_left - $width) / $site_width) * $site_width}]
set rows [expr {round(($core_top - $core_bottom) / $row_height)}]
set pitch_rows [expr {round($::floorplan(sram_pitch) / $row_height)}]
foreach column {west east} {
  set half [expr {$column eq "west" ? $::floorplan(sram_lo) : $::floorplan(sram_hi)}]
  set x [expr {$column eq "west" ? $core_left : $east_x}]
  set orientation [expr {$column eq "west" ? "MY" : "R0"}]
  foreach slot {0 1 2} role {ckpt_a ckpt_b fifo} {
    set inst [pick_macro $srams [format $::floorplan(sram_$role) $half]]
    set y [expr {$core_bottom + $row_height * ($rows - $pitch_rows * ($slot + 1))}]
    place_macro_fixed $inst $x [track_aligned_y [$inst getMaster] $y M4] $orientation
  }
}

# pins
# The SRAMs block M1 to M4, so every pin sits on M5 between the two columns. Lane l has its eight chain pairs
# and then its shift and load copies, lane 0 at the west end. On the inner edge the data bits pair up (restore
# word bit, snapshot word bit) under the half that holds them, with the controls, test ports and clk between
# the halves and clk at the centre.
set pin_left [expr {$core_left + $width}]
set pin_right $east_x
set keepouts [strap_spans $core_left $core_right $::pdn(m5_offset) $::pdn(m5_pitch) $::pdn(m5_width) $::pdn(m5_spacing)]

set pin_middle [expr {($pin_left + $pin_right) / 2}]
foreach {first x0 x1} [list 0 $pin_left $pin_middle 8 $pin_middle $pin_right] {
  set outer {}
  for {set lane $first} {$lane < $first + 8} {incr lane} {
    for {set chain 0} {$chain < 8} {incr chain} {
      set bit [expr {8 * $lane + $chain}]
      lappend outer "rb_rdata\[$bit\]" "rb_wdata\[$bit\]"
    }
    lappend outer "rb_shift\[$lane\]" "rb_load\[$lane\]"
  }
  place_pin_row $outer north M5 $x0 $x1 $keepouts
}

set inner {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend inner "sp_in_data\[$bit\]" "sp_out_data\[$bit\]"
}
for {set chain 0} {$chain < [scan_chain_count $::scan(in)]} {incr chain} {
  lappend inner "$::scan(in)\[$chain\]"
}
lappend inner scan_en test_mode sp_cmd_valid sp_cmd\[0\] sp_cmd\[1\] sp_cmd\[2\] sp_in_valid sp_in_first \
  sp_in_key sp_in_last sp_out_credit clk rst_n sp_out_valid sp_out_word sp_out_last sp_in_credit sp_busy sp_done \
  sp_ckpt_valid sp_err_crc sp_err_fmt sp_err_refused
for {set chain 0} {$chain < [scan_chain_count $::scan(in)]} {incr chain} {
  lappend inner "$::scan(out)\[$chain\]"
}
for {set bit 64} {$bit < 128} {incr bit} {
  lappend inner "sp_in_data\[$bit\]" "sp_out_data\[$bit\]"
}
place_pin_row $inner south M5 $pin_left $pin_right $keepouts

# taps
# The halo leaves room beside the pin edge of every SRAM for the router and the hold buffers on its inputs.
tapcell -distance $::floorplan(tap_distance) -tapcell_master $::platform(tap) -endcap_master $::platform(tap) \
  -halo_width_x $::floorplan(sram_halo) -halo_width_y $::floorplan(sram_halo)

block_power_grid $::pdn(power) $::pdn(ground)

# scan flops
# scan_replace crashes on this kit, so the flops are swapped by a database script.
scan_swap $::scan(enable)
connect_supplies $::pdn(power) $::pdn(ground)

report_stage 2_floorplan
save_stage 2_floorplan
