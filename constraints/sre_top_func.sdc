set clk_period 666
set pclk_period 5000
source constraints/sre_top_clocks.sdc

# test pins
# The layout flow sets flow_test_free to leave both free, so that it also repairs the shift paths and
# buffers scan_en.
if {![info exists ::flow_test_free]} {
  # test_mode is static and low in functional operation
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/sre_top_ports.sdc

# scan ports
# With scan_en low the scan inputs reach only the unselected side of the scan multiplexers, which the
# partitions' timing views cannot see, and the chain ends are observed only in shift, which its own mode times.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
