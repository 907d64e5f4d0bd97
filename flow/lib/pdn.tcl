# cells added after the grid (scan flops, buffers) are joined to the supplies by the same rules
proc connect_supplies {power ground} {
  add_global_connection -net $power -pin_pattern {^VDD$} -power
  add_global_connection -net $ground -pin_pattern {^VSS$} -ground
  global_connect
}

# supply nets of a hardened block: rails on M1 and M2, straps on M5 and M6, the M6 straps as block pins,
# and vias from the M5 straps to the M4 supply pins of every macro that they cross
proc block_power_grid {power ground} {
  connect_supplies $power $ground

  set_voltage_domain -name CORE -power $power -ground $ground
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $::pdn(m5_width) -spacing $::pdn(m5_spacing) \
    -pitch $::pdn(m5_pitch) -offset $::pdn(m5_offset)
  add_pdn_stripe -grid core -layer M6 -width $::pdn(m6_width) -spacing $::pdn(m6_spacing) \
    -pitch $::pdn(m6_pitch) -offset $::pdn(m6_offset)
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $::pdn(macro_halo)
  add_pdn_connect -grid macros -layers {M4 M5}

  pdngen
}
