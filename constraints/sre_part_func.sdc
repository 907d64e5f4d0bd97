create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: no scan shift and no test; the layout flow sets flow_test_free to leave both free, so that
# the flow also repairs the shift paths and buffers scan_en
if {![info exists ::flow_test_free]} {
  # scan_en is low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is static and low in functional operation
  set_case_analysis 0 [get_ports test_mode]
} else {
  # scan_en only changes while clk runs at the shift rate of 5,000 ps, so the flow gives it seven cycles of
  # 666 ps rather than buffering its tree for one
  set_multicycle_path 7 -setup -from [get_ports scan_en]
  set_multicycle_path 6 -hold -from [get_ports scan_en]
}

source constraints/sre_part_ports.sdc
