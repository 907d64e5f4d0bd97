# floorplan
# Two rows of four partitions with the spine between them, lane strips along the north and south edges,
# and a wider east margin for the pin escape. Sizes are whole sites (0.054) and rows (0.27), and the
# partitions stand on multiples of 0.432 so that their M5 pins also fall on the top's M5 tracks.
set ::floorplan(part_width) 104.328
set ::floorplan(part_height) 167.13
set ::floorplan(lane_strip) 8.1
set ::floorplan(spine) 79.92
set ::floorplan(channel) 10.152
set ::floorplan(west_margin) 10.368
set ::floorplan(east_margin) 15.012
set ::floorplan(part_halo) 1.08
# rows stop two rows short of the die edge, whose outer rail the straps above cannot reach
set ::floorplan(core_inset) 0.54
set ::floorplan(tap_distance) 25
set ::floorplan(die_width) [expr {$::floorplan(west_margin) + 4 * $::floorplan(part_width) \
  + 3 * $::floorplan(channel) + $::floorplan(east_margin)}]
set ::floorplan(die_height) [expr {2 * ($::floorplan(lane_strip) + $::floorplan(part_height)) + $::floorplan(spine)}]
set ::floorplan(south_row_y) $::floorplan(lane_strip)
set ::floorplan(spine_y) [expr {$::floorplan(lane_strip) + $::floorplan(part_height)}]
set ::floorplan(north_row_y) [expr {$::floorplan(spine_y) + $::floorplan(spine)}]
set ::floorplan(pin_pitch) 0.192
# cells of each partition's lane strip; the database escapes brackets
set ::floorplan(lane_clamps) {^u_iso(\d)\.}
set ::floorplan(lane_cone_depth) 12
set ::floorplan(centre_registers) {^u_lane_finish\.complete_q}
set ::floorplan(centre_box) 10.8
# the memory write port's output buffer: width, height and gap to the east edge of its region, in um
set ::floorplan(write_port_registers) {^u_merge\.(entry_data_q|entry_valid_q|gen_out|out_read_q|out_read_select_q|out_write_q|out_valid_q|port_valid_q)}
set ::floorplan(write_port_box) {20.0 26.0 6.0}
set ::floorplan(lane_registers) {{^u_lane_finish\.\w+_q\\?\[(\d)\\?\]} {^u_lane_finish\.gen_lane\\?\[(\d)\\?\]\.} {^u_iso(\d)\.open_q}}

# power grid
# Straps up to M6 follow the partition's own pitch. M7 to M9 carry both rails of each region side by side,
# and M8 and M9 are wide because the bumps feed them from above.
set ::pdn(bump_pitch) 50.0
set ::pdn(bump_pad) 20.0
set ::pdn(m5_width) 0.12
set ::pdn(m5_spacing) 0.072
set ::pdn(m5_pitch) 5.4
set ::pdn(m5_offset) 1.0
set ::pdn(m6_width) 0.288
set ::pdn(m6_spacing) 0.096
set ::pdn(m6_pitch) 5.4
set ::pdn(m6_offset) 4.0
set ::pdn(m7_width) 0.544
set ::pdn(m7_spacing) 0.576
set ::pdn(m7_pitch) 5.4
set ::pdn(m7_offset) 1.0
set ::pdn(part_m7_pitch) 2.7
set ::pdn(m8_width) 1.6
set ::pdn(m8_spacing) 1.6
set ::pdn(m8_pitch) 12.8
set ::pdn(m8_offset) 9.0
set ::pdn(m9_width) 1.6
set ::pdn(m9_spacing) 1.0
set ::pdn(m9_pitch) 15.6
set ::pdn(m9_nets) {VDD_SNAP VSS VDD_SNAP VSS VDD VSS}
set ::pdn(m9_offset) 1.0
set ::pdn(v6_cut_pitch) 0.078
set ::pdn(v8_cut_pitch) 0.114

# early drop analysis
# Powers at 1.25 times a full-rate 4:1 snapshot, in mW: a partition is 27 of logic and clock tree and six
# SRAMs of 3, and the top's own rows are 40, shared out by where its units sit. The supply is the typical
# corner's.
set ::ir(part_mw) 56.0
set ::ir(top_mw) 50.0
set ::ir(spine_share) 0.80
set ::ir(lanes_share) 0.15
set ::ir(channels_share) 0.05
set ::ir(volts) 0.7
set ::ir(m8_resistance) 8.4e-3
set ::ir(m9_resistance) 8.9e-3

# placement
set ::place(layers) M2-M7
set ::place(density) 0.55
set ::place(max_fanout) 24
set ::place(setup_margin) 0
# the top's own clock gates and their lead over the registers after the tree (run T07, SS)
set ::place(early_gates) {^u_(merge|split)\.}
set ::place(gate_lead) 170

# scan
# The top's 16 chains take the last scan ports. The sequencer, the clamp enables, the spine's staged partition
# resets and the clk reset synchronizer that resets those stages stay out of them, so that shift never moves the
# rail enable, the clamps or a partition's reset.
set ::scan(enable) scan_en
set ::scan(in) scan_in
set ::scan(out) scan_out
set ::scan(first_stage) {*stage1*}
set ::scan(top_chains) 16
set ::scan(keep) {{^u_power_seq\.} {^u_iso\d\.open\w*_q} {^part_clken_q} {^u_spine\.part_rst_n} {^u_rst_sync\.}}

# clock tree
# The trunk and the H-tree are built by the stage script from the east pin along the spine's middle, in buffers
# no more than trunk_step apart. Their nets get double spacing on M6 and M7 at the layers' own width: the router
# draws a wider clock wire there at the least width anyway (the cuts below it would have to be as wide), and a
# tree balanced on the wider wire came out up to 60 ps late in the lane strips once routed.
set ::cts(partition) sre_part
set ::cts(trunk_buffer) BUFx16f_ASAP7_75t_L
set ::cts(trunk_step) 240
set ::cts(trunk_layers) M6-M7
set ::cts(trunk_spacing) {M6 *2 M7 *2}
set ::cts(edge_gap) 3.0
set ::cts(gate_gap) 3.0
set ::cts(tap_prefix) clock_tap_
set ::cts(tap_buffer) BUFx16f_ASAP7_75t_L
set ::cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::cts(root) BUFx16f_ASAP7_75t_L
set ::cts(max_skew) 30
# the top's registers are brought to the partitions' mean arrival by delay buffers in front of each tap
set ::cts(delay_buffer) BUFx4_ASAP7_75t_L
set ::cts(max_delay_buffers) 10
# half the delay of one delay buffer on a tap, so that a branch is never pushed further past the target than it
# stood before it (column 0's partitions went 16 ps late with a tolerance of 10)
set ::cts(balance_tolerance) 13
set ::cts(balance_sample) 4
set ::cts(hold_margin) 5
# Routing took up to 15 ps of hold at FF from the input ports (mem_rd_data, mem_rd_valid) that had met it on
# placement estimates, so the fast corner's repair keeps more in hand.
set ::cts(fast_hold_margin) 20
set ::cts(tree_nets) {}
# gates of the memory port's registers, on a tap of their own
set ::cts(port_gates) {{^u_merge\.gen_out\\?\[} {^u_split\.gen_beat\\?\[}}
# the enable copies of the partition gates stand this far beyond their gate, in um
set ::cts(copy_gap) 1.0

# supplies of the cells added after the grid
set ::pdn(power) VDD
set ::pdn(ground) VSS

# routing
# Signals stay on M7 and below, because M8 and M9 carry only the grid.
set ::route(top_layer) M7
set ::route(time_limit) 3600
# further calls of the detailed router while violations are left, each after the nets of those are taken up
set ::route(extra_calls) 2
set ::route(fillers) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# repair on the extracted routes
# The setup margin reaches the ends that the sign-off's own extraction reads a few ps worse than the flow's.
set ::eco(setup_margin) 5
set ::eco(hold_margin) 12
# extra hold at FF on mem_rd_data, in ps
set ::eco(port_hold_margin) 10
# an output's port buffer stands beside its gate when that is farther than this from the pin, in um
set ::eco(port_buffer_reach) 50
# Hold buffers come out of the ends that miss this setup slack at SS, in ps, while their hold at FF keeps the
# margin and this guard.
set ::eco(trim_setup_margin) 5
set ::eco(trim_guard) 3
# Rounds of that trim on the extraction of the routed ECO. A second round took out one hold buffer in the south
# lane strip whose net the router then left open at its M1 pin, and the extraction refused the layout (run T27).
set ::eco(routed_trims) 1
# Cells on ends that still miss this setup slack at SS after the repair take the LVT twin of their flavour (the
# same footprint and pins, so their wires stay), where every pin of the cell keeps this much more hold slack at
# FF than the hold margin, in ps.
set ::eco(vt_setup_margin) 5
set ::eco(vt_hold_guard) 8

# threshold flavour on the extracted routes of the ECO
# Ends under this setup slack at SS, in ps: the 5 ps of the ECO's own margin, and the 4 ps by which the
# sign-off's budget reference at SS stood later than the flow's (run T21), and the 1.2 ps by which fill moved the
# worst end between the ECO's extraction and the final one (run T21).
set ::vt(setup_margin) 10
# Each swap is judged on the timing after the swaps before it, so the guard covers one cell's own change at FF.
set ::vt(hold_guard) 4
