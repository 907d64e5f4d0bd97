create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift: scan_en is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is static and high while the partition is under test
set_case_analysis 1 [get_ports test_mode]

source constraints/sre_part_ports.sdc
