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

# In the layout flow scan_en and test_mode are free. scan_en only changes while clk runs at the shift rate of
# 5,000 ps and test_mode is static, so the flow gives both seven cycles of 666 ps rather than buffering their
# trees for one. The same seven cycles bound them into the pclk registers, in place of the crossing's bound
# below, which counts one clk period from the registers' mean arrival.
if {[info exists ::flow_test_free]} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $test_inputs
  set_input_delay {*}$clk_outside -min 0 $test_inputs
  set_multicycle_path 7 -setup -from $test_inputs
  set_multicycle_path 6 -hold -from $test_inputs
  set_max_delay -ignore_clock_latency [expr {7 * $clk_period}] -from $test_inputs -to [get_clocks pclk]
}

# scan ports
# With scan_en low the scan inputs reach only the unselected side of the scan multiplexers, which the
# partitions' timing views cannot see, and the chain ends are observed only in shift, which its own mode times.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
