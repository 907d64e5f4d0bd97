--timescale 1ns/1ps
rtl/sre_pkg.sv
tb/sre_model_pkg.sv
tb/sre_model_test.sv
