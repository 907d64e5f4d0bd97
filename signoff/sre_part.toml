include = "signoff/sre_part.limits.toml"
design = "designs/sre_part.json"

# the layout under judgement; -D layout=3_place judges the placed partition with the checks that need no routing
[vars]
layout = "final"

[files]
synth = "build/sre_part/synth/sre_part.v"
def = "build/sre_part/$layout.def"
gds = "build/sre_part/final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/sre_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets are shares of the period outside the partition, counted from the mean clock arrival at its
# registers. Every port is registered at its pin, so most of the cycle is left to the top.

# test ports and scan: the top's scan pins and their routing
[[timing.port]]
name = "*"
input_pct = [2, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# lane ports: the fabric's 40% and the top's lane strip
[[timing.port]]
name = "rb_*"
input_pct = [2, 65]
output_pct = [0, 65]

# spine ports: a spine register and a hop of up to 250 um
[[timing.port]]
name = "sp_*"
input_pct = [2, 60]
output_pct = [0, 60]

# rst_n: the sequencer at the east end of the spine, and one flop inside
[[timing.port]]
name = "rst_n"
input_pct = [2, 70]

# the partition at its own ports, for what the top never sends it: a restore's first word without sp_in_first, a
# reset in mid-traffic, and ABORT outside a restore or in the cycle of its sp_done
[[extra_bench]]
top = "sre_part_tb"
files = ["tb/sre_model_pkg.sv", "tb/fakeram_256x64.sv", "tb/sre_part_tb.sv"]
plusargs = ["+test=first_flag", "+test=reset", "+test=abort"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition holds no clock gate, synchronizer or sequencer state for test to hold, so its test_mode port, which the interface keeps for every partition alike, drives nothing"

# the partition's own hazards, each planted in a copy of the project
[[fault]]
patch = "tests/faults/checkpoint_write_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/crc_latency_short.patch"
fails = "bench"

# the top never sends a first word without sp_in_first, so only the partition's own bench sees this one
[[fault]]
patch = "tests/faults/first_flag_ignored.patch"
command = "make units"
says = "FAIL (exit"

[[fault]]
patch = "tests/faults/sram_clock_on_macro_tree.patch"
build = "make final-part"
command = "make flow-check-part"
# the flow gate prints the check's name in its passing note too, so the fault looks for the finding
says = "of 6 SRAM clock pins hung off the tree"
release = true
# the project's copy leaves out large built files that the run does not read: the placement that the changed
# tree starts from, and the final database that the flow gate reads in the copy without the fault
needs = ["build/sre_part/3_place.def", "build/sre_part/3_place.odb", "build/sre_part/final.def", "build/sre_part/final.odb"]

[[retimed]]
registers = ["u_encoder.coded_low_count"]
reason = "the registers keep their names and pins from synthesis to the final netlist, and the layout flow keeps the logic of their cones from the repairs from the clock tree on, yet on the layout of run 20 the check pairs none of the four equal copies of bit 3 while it pairs every other register (rtl 5 of 6 items, every difference through those four); the equivalence run proves the final netlist of run 20 equal to the RTL (lec-part on final.v, exit 0)"
