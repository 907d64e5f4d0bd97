include = ["signoff/sre_top.limits.toml", "signoff/sre_top_bumps.toml"]
design = "designs/sre_top.json"
patience = 3

[vars]
part = "build/sre_part"
top = "build/sre_top"
layout = "final"

[files]
synth = "$top/synth/sre_top.v"
def = "$top/$layout.def"
gds = "$top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "sre_part"
lef = "$part/sre_part.lef"
gds = "$part/final.gds"
lib = { slow = "$part/sre_part_ss.lib", typical = "$part/sre_part_tt.lib", fast = "$part/sre_part_ff.lib" }

# ports that the locked budgets leave out, and every port in shift
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "frz_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/sre_top_func.sdc"]

[[mode]]
name = "snapoff"
sdc = ["constraints/sre_top_snapoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_top_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "snapoff"]
reason = "clk domain reset from outside, asynchronous to clk; it reaches only its two-flop synchronizer, whose output resets the domain synchronously"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
modes = ["func", "snapoff"]
reason = "pclk domain reset from outside, asynchronous to pclk; it reaches only its two-flop synchronizer, whose output resets the domain synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_snap_good"]
reason = "power-good of the VDD_SNAP regulator, asynchronous, through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_q", "u_cdc.ack_q", "u_cdc.clk_ready_q", "u_cdc.status_req_q", "u_cdc.status_ack_q"]
reason = "four-phase handshake flags between pclk and clk, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cmd_hold_q", "u_cdc.clear_hold_q", "u_cdc.rejected_clear_hold_q", "u_apb_regs.trig_en_q",
        "u_apb_regs.timeout_q", "u_apb_regs.ramp_timeout_q", "u_apb_regs.reset_cycles_q",
        "u_apb_regs.restore_beats_q", "u_cdc.status_hold_q"]
reason = "words held on one side while the handshake is up and taken on the other under its synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "snapoff"]
reason = "outside shift scan_en holds every scan multiplexer in the partitions on its functional input, so the scan inputs, which these modes do not time, are never captured"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 23, so the top byte of an APB write is not stored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the scan ports stand in the RTL with their outputs tied low"

# 2,049 snapshots after rst_n, so that SEQUENCE counts past bit 11; its 1.1 million cycles stay out of the
# design's twelve runs, which gatesim repeats on both netlists
[[extra_bench]]
top = "sre_tb"
files = ["tb/sre_model_pkg.sv", "tb/fakeram_256x64.sv", "tb/sre_tb.sv"]
plusargs = ["+test=sequence"]

# the partition's mutants are drawn and judged by its own configuration; with them inside, the proofs of the whole
# top grew past 40 GB and did not fit the machine
[[mutants.keep]]
module = "sre_part"
reason = "the partition is mutated and judged at its own level"

# the top's own hazards, each planted in a copy of the project
[[fault]]
patch = "tests/faults/clamp_bypass.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clamp_enable_decoded.patch"
build = "make synth-top"
command = "make clamp-check CHECKS_TOP_VERILOG=build/sre_top/synth/sre_top.v"
says = "is enabled from"
# the project's copy leaves out large built files that the run does not read, and the check reads the
# partition's netlist
needs = ["build/sre_part/final.v"]

[[fault]]
patch = "tests/faults/sequence_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/frz_req_no_reset.patch"
build = "make place-top"
command = "make xreset-top"
says = "xreset-top: FAIL"
release = true
# the copy leaves out large built files: the placement that the build starts from, and the placed partition
# netlist that the scan tracer reads
needs = ["build/sre_top/synth/sre_top.v", "build/sre_top/2_floorplan.odb", "build/sre_top/2_floorplan.def", "build/sre_top/3_place.odb", "build/sre_top/3_place.def", "build/sre_top/3_place.v", "build/sre_part/3_place.v"]

[[fault]]
patch = "tests/faults/scan_chain_across_clocks.patch"
build = "make place-top"
command = "make scan-top"
says = "is clocked from"
release = true
# the copy leaves out large built files: the placement that the build starts from, and the placed partition
# netlist that the scan tracer reads
needs = ["build/sre_top/synth/sre_top.v", "build/sre_top/2_floorplan.odb", "build/sre_top/2_floorplan.def", "build/sre_top/3_place.odb", "build/sre_top/3_place.def", "build/sre_top/3_place.v", "build/sre_part/3_place.v"]
