--timescale 1ns/1ps
rtl/sre_pkg.sv
rtl/sre_sram.sv
rtl/sre_ckpt.sv
rtl/sre_lane_io.sv
rtl/sre_fifo.sv
rtl/sre_part_ctrl.sv
rtl/sre_part.sv
rtl/sre_encoder.sv
rtl/sre_packer.sv
rtl/sre_crc32.sv
rtl/sre_unpacker.sv
rtl/sre_decoder.sv
tb/sre_model_pkg.sv
tb/fakeram_256x64.sv
tb/sre_part_tb.sv
