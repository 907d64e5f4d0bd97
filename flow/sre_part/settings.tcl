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
set ::pdn(power) VDD_SNAP
set ::pdn(ground) VSS
set ::pdn(m5_width) 0.12
set ::pdn(m5_spacing) 0.072
set ::pdn(m5_pitch) 5.4
set ::pdn(m5_offset) 1.0
set ::pdn(m6_width) 0.288
set ::pdn(m6_spacing) 0.096
set ::pdn(m6_pitch) 5.4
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
