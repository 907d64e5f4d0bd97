set clk_period 666
set pclk_period 5000
source constraints/sre_top_clocks.sdc

# test pins
# test_mode is static and low in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift
set_case_analysis 0 [get_ports scan_en]

# clamps closed
# With VDD_SNAP off the sequencer holds clamp_open (state bit 3) low, and each partition's copy of it
# (u_iso<p>.open_q) follows a cycle later, so every AND2 clamp on a partition output gives 0 and the
# paths through the clamps are constant. The QN pins are held at 1 to time the top as it runs with SNAP
# off: the finishing shifts, the filler words and the APB side. A register stops a constant, so each
# copy is held by itself.
set_case_analysis 1 [get_pins {u_power_seq.state_q[3]*/QN}]
set_case_analysis 1 [get_pins {u_iso*.open*_q*/QN}]

source constraints/sre_top_ports.sdc

# scan ports
# With scan_en low the scan inputs reach only the unselected side of the scan multiplexers, which the
# partitions' timing views cannot see, and the chain ends are observed only in shift, which its own mode times.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
