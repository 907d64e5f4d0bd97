--timescale 1ns/1ps
rtl/sre_packer.sv
tb/unit/sre_packer_tb.sv
