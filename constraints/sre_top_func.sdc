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
# The layout's repair on the extracted routes sets flow_scan_timed and keeps them timed, so that it repairs hold
# from scan_in into the first flops of the top's own chains and buffers each chain end to its pin. Like scan_en
# they change only at the shift rate, so that stage gives their setup the same seven cycles of 666 ps (4,662 ps,
# under the shift mode's period of 5,000 ps, which times the same paths in one cycle), and their hold stays at
# the launch edge. The pclk chain keeps its one pclk cycle. The stages before it leave them out: timed from
# placement on, they moved the whole placement, and the routed top then had a short on M6 and missed by 61 ps at
# the memory port (run T10).
if {[info exists ::flow_scan_timed]} {
  set scan_ports_in [get_ports scan_in*]
  set scan_ports_out [get_ports scan_out*]
  set_multicycle_path 7 -setup -from $scan_ports_in -to [get_clocks clk]
  set_multicycle_path 6 -hold -from $scan_ports_in -to [get_clocks clk]
  set_multicycle_path 7 -setup -from [get_clocks clk] -to $scan_ports_out
  set_multicycle_path 6 -hold -from [get_clocks clk] -to $scan_ports_out
} else {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
