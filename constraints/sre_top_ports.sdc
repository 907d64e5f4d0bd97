# clk interfaces
set clk_outside [at_mean_arrival clk]

set rb_inputs [get_ports rb_rdata*]
set rb_outputs [get_ports {rb_wdata* rb_shift* rb_load*}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $rb_inputs
set_input_delay {*}$clk_outside -min 0 $rb_inputs
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $rb_outputs
set_output_delay {*}$clk_outside -min 0 $rb_outputs

set mem_inputs [get_ports {mem_wr_ready mem_rd_valid mem_rd_data*}]
set mem_outputs [get_ports {mem_wr_valid mem_wr_data* mem_rd_ready}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $mem_inputs
set_input_delay {*}$clk_outside -min 0 $mem_inputs
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $mem_outputs
set_output_delay {*}$clk_outside -min 0 $mem_outputs

set frz_inputs [get_ports {frz_trig frz_ack}]
set frz_outputs [get_ports frz_req]
set_input_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $frz_inputs
set_input_delay {*}$clk_outside -min 0 $frz_inputs
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $frz_outputs
set_output_delay {*}$clk_outside -min 0 $frz_outputs

# pclk interface
set pclk_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_outside -max [expr {0.40 * $pclk_period}] $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max [expr {0.40 * $pclk_period}] $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# scan inputs
# the last chain of the top runs on pclk, every other chain on clk
set scan_last [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set scan_clk_chains {}
for {set bit 0} {$bit < $scan_last} {incr bit} { lappend scan_clk_chains "\[$bit\]" }
set scan_clk_inputs [get_ports [lmap bit $scan_clk_chains { string cat scan_in $bit }]]
set scan_pclk_input [get_ports "scan_in\[$scan_last\]"]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_input_delay {*}$pclk_outside -max [expr {0.40 * $pclk_period}] $scan_pclk_input
set_input_delay {*}$pclk_outside -min 0 $scan_pclk_input

# scan outputs
set scan_clk_outputs [get_ports [lmap bit $scan_clk_chains { string cat scan_out $bit }]]
set scan_pclk_output [get_ports "scan_out\[$scan_last\]"]
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_output_delay {*}$pclk_outside -max [expr {0.40 * $pclk_period}] $scan_pclk_output
set_output_delay {*}$pclk_outside -min 0 $scan_pclk_output

# asynchronous inputs
# rst_n, prst_n and pwr_snap_good have no clock outside and each enters a two-flop synchronizer,
# so only the path to the first stage is bounded and hold is not checked. The zero input delays
# only give the ports a launch point.
set_input_delay -clock clk 0 [get_ports {rst_n pwr_snap_good}]
set_input_delay -clock pclk 0 [get_ports prst_n]
set_max_delay -ignore_clock_latency 600 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 600 -from [get_ports pwr_snap_good]
set_false_path -hold -from [get_ports pwr_snap_good]
set_max_delay -ignore_clock_latency 2000 -from [get_ports prst_n]
set_false_path -hold -from [get_ports prst_n]

# regulator enable
# the board regulator does not sample pwr_snap_en on clk, so the path from the sequencer's state
# register to the port is bounded and not held.
set_output_delay -clock clk 0 [get_ports pwr_snap_en]
set_max_delay -ignore_clock_latency 600 -to [get_ports pwr_snap_en]
set_false_path -hold -to [get_ports pwr_snap_en]

# clock domain crossings
# clk and pclk are asynchronous and meet only in the handshake and Gray crossings, which end on
# synchronizer first stages or on words held until a synchronized strobe. A bound just under one clk
# period keeps the bits of a Gray count within one capture cycle, and hold is not checked.
set_max_delay -ignore_clock_latency 600 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 600 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
