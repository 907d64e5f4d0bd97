# floorplan: 1,852 sites by 603 rows of core, 40 sites and 8 rows of margin
set ::floorplan(die) {0 0 104.328 167.13}
set ::floorplan(core) {2.16 2.16 102.168 164.97}
set ::floorplan(sram_pitch) 42.12
set ::floorplan(sram_halo) 3.024
set ::floorplan(tap_distance) 25

# sram instances by role; %s is the half, lo for bits 63:0 and hi for 127:64
set ::floorplan(sram_lo) lo
set ::floorplan(sram_hi) hi
set ::floorplan(sram_ckpt_a) {ckpt.*_a_%s\.}
set ::floorplan(sram_ckpt_b) {ckpt.*_b_%s\.}
set ::floorplan(sram_fifo) {fifo.*_%s\.}

# power grid
# The 0.018 um rails on M1 and M2 carry most of the drop, so the M5 straps stand 2.16 um apart (45 tracks)
# rather than the platform's 5.4 um, and M6 2.7 um. With the platform's pitch the SRAM clock buffers, which
# stand together on one rail, drew 0.63% of static drop (run 14). The offset keeps every pair 0.65 um or more
# clear of both SRAM pin edges.
set ::pdn(power) VDD_SNAP
set ::pdn(ground) VSS
set ::pdn(m5_width) 0.12
set ::pdn(m5_spacing) 0.072
set ::pdn(m5_pitch) 2.16
set ::pdn(m5_offset) 2.318
set ::pdn(m6_width) 0.288
set ::pdn(m6_spacing) 0.096
set ::pdn(m6_pitch) 2.7
set ::pdn(m6_offset) 0.513
set ::pdn(macro_halo) {1.0 1.0 1.0 1.0}

# scan
set ::scan(enable) scan_en
set ::scan(in) scan_in
set ::scan(out) scan_out
set ::scan(first_stage) {*stage1*}

# placement
set ::place(layers) M2-M5
set ::place(density) 0.60
set ::place(max_fanout) 24
set ::place(setup_margin) 0
set ::place(port_buffer) BUFx4_ASAP7_75t_L
# on the extracted routes, where the lane inputs carry hold buffers for the fast corner
set ::place(eco_setup_margin) 5

# clock tree: LVT buffers keep the insertion delay inside 240 ps; the SRAM clock pins are taken off the tree and
# hung, each behind a buffer of its own, on a register tree net that clocks them 30 to 50 ps before the
# registers' mean arrival
set ::cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::cts(root) BUFx16f_ASAP7_75t_L
set ::cts(max_skew) 30
set ::cts(macro) fakeram_256x64
set ::cts(macro_pin) clk
set ::cts(macro_early_min) 30
set ::cts(macro_early_max) 50
set ::cts(macro_buffer) BUFx12f_ASAP7_75t_L
# After the repairs each pin is fitted again on route estimates, to 35 to 45 ps, because extraction after the
# detailed route moved the pins by up to 5 ps against those estimates (run 14). The buffer is tried at the
# tree net's load and halfway from there to the pin.
set ::cts(macro_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::cts(macro_fit_min) 35
set ::cts(macro_fit_max) 45
set ::cts(macro_shares) {0 0.5}
# the encoder's four equal count copies
set ::cts(kept_cones) {u_encoder.coded_low_count*}

# hold: both corners, 10 ps for the 4 to 6 ps that the top's flat timing loses. Every hold buffer on a lane
# input costs the slow corner about twice its fast-corner delay, so the margin is no larger: a margin of 16 ps
# left 15 ps at FF and -1.0 ps of setup at SS on those inputs after the detailed route (run 15).
set ::hold(corners) {SS FF}
set ::hold(margin) 10
set ::hold(eco_margin) 10

# routing
set ::route(time_limit) 2400
# fill only, in both flavours: decap cells placed after routing can break spacing to the wires, and each
# flavour's implant rows need their own filler
set ::route(fillers) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
