--timescale 1ns/1ps
rtl/sre_unpacker.sv
tb/unit/sre_unpacker_tb.sv
