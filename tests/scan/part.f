tests/scan/scan_part_tb.sv
tb/fakeram_256x64.sv
