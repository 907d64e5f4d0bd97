set clk_period 5000
set pclk_period 5000
source constraints/sre_top_clocks.sdc

# test pins
# test_mode is static and high in test
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole pattern load
set_case_analysis 1 [get_ports scan_en]

source constraints/sre_top_ports.sdc

