source /opt/signoff/sdc.tcl

set period [get_property [get_clocks clk] period]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x64 has a typical view only, so its delays carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
# The partition's timing views are written with flow_views set and no drivers, because a view would
# otherwise count the driver's delay into every arc that starts at an input.
if {![info exists ::flow_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Hold counts on at least one cell outside: the top's lane buffer, clamp or spine register (10 ps).
set outside [at_mean_arrival clk]

# lane ports
# The fabric takes 40% outside the top and the top's lane strip up to 25% more, so 35% is left inside.
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports rb_rdata*]
set_input_delay {*}$outside -min 10 [get_ports rb_rdata*]
set_output_delay {*}$outside -max [expr {0.65 * $period}] [get_ports {rb_wdata* rb_shift* rb_load*}]
set_output_delay {*}$outside -min 0 [get_ports {rb_wdata* rb_shift* rb_load*}]

# spine ports
# A spine register and a hop of up to 250 um with its clamp take 60%, which leaves 40% inside.
set spine_inputs [get_ports sp_* -filter "direction == input"]
set spine_outputs [get_ports sp_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $spine_inputs
set_input_delay {*}$outside -min 10 $spine_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# reset and test ports
# rst_n comes from the sequencer at the east end of the spine and enters one flop, so 70% lies outside.
# Scan and test ports are routed from the top's own scan pins and get half the period either way.
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 10 [get_ports {rst_n test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
