tests/scan/scan_top_tb.sv
tb/fakeram_256x64.sv
