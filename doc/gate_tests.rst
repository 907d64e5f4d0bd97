Gate-level tests
================

The placed netlists of the partition (sre_part) and the top (sre_top) are simulated with the kit's cell models in
four states, with specify blocks off and no delays. Four runs use them. Two shift random data through every scan
chain, and the top's run also watches the power controls while test mode is on. The other two start the top from
unknown values and check that no unknown reaches its always-on logic or its control outputs. The top's scan run
places the partition's netlist in all eight partition instances, so it shifts through all 80 chains. The
four-state runs use the partition's RTL, so that the top netlist is judged alone.

=============  ====================================  ===========================  ======================
Target         Netlist                               Bench                        File list
=============  ====================================  ===========================  ======================
scan-part      build/sre_part/3_place.v              tests/scan/scan_part_tb.sv   tests/scan/part.f
scan-top       both placed netlists                  tests/scan/scan_top_tb.sv    tests/scan/top.f
xoff-top       build/sre_top/3_place.v, part RTL     tests/scan/xoff_top_tb.sv    tests/scan/xoff.f
xreset-top     build/sre_top/3_place.v, part RTL     tests/scan/xreset_top_tb.sv  tests/scan/xreset.f
=============  ====================================  ===========================  ======================

``make gate-tests`` runs all four and fails if any of them fails. ``make reset-gate-final`` (mk/resets.mk) runs
xreset-top and xoff-top once more on the final netlists, with build/scan/final as GATE_OUT, and CI runs it after
gate-tests. On the final top netlist of run T15, with the partition's of run 15 for the trace, both passed with
nothing unknown (xreset-top 40 s and xoff-top 115 s on two shared cores, seed 1). ``make gate-demos`` runs the
checks on netlist copies with known faults (see Bad inputs). Each run ends with ``GATE PASS`` or ``GATE FAIL``, and
the target passes only on exit code 0, ``GATE PASS`` and no ``FAIL`` line in the log. A run that does not end within
GATE_TIMEOUT seconds (600) fails. With four threads scan-top takes about two minutes, the four-state runs 5 to 45 s
and the partition's run 2 s. With two threads (run S02) scan-top took 121 s, xoff-top 45 s and xreset-top 7 s.

The make include mk/gatetests.mk only reads the netlists. It never runs the layout flow, and a missing netlist
fails the run. Its variables are:

=================  ============================  ======================================================
Variable           Default                       Use
=================  ============================  ======================================================
SCAN_PART_NETLIST  build/sre_part/3_place.v      partition netlist simulated
SCAN_TOP_NETLIST   build/sre_top/3_place.v       top netlist simulated
SCAN_PART_TRACE    SCAN_PART_NETLIST             netlist whose traced chains the partition run expects
SCAN_TOP_TRACE     SCAN_TOP_NETLIST              netlist whose traced chains the top runs expect
GATE_OUT           build/scan                    logs, run file lists and generated includes
GATE_SEED          1                             seed of the random data
GATE_TIMEOUT       600                           seconds allowed for one simulation
=================  ============================  ======================================================

Cell models
-----------

The kit models the RVT cells only. The netlists also use LVT cells, so a run-time copy of the models with the
names changed from ``_R`` to ``_L`` is written to build/scan/cells.v next to the unchanged RVT models. The two
flavours have the same function. The SRAM is tb/fakeram_256x64.sv.

Scan chains
-----------

scripts/scan_chains.py traces every chain backward from its scan_out bit through assigns, buffers and inverters to
the scan flop that drives it, then from each flop's SI to the previous flop, until it reaches the scan_in bit of
the same index. It fails on a net that it cannot follow, on a chain that begins at another scan_in bit, on a chain
whose flops are clocked from more than one clock port, on a flop that is on two chains and on a scan flop that is
on no chain. It writes the length, the inversion and the clock of every chain as constants for the bench
(part_chains.svh or top_chains.svh under GATE_OUT), and the flop names of every chain, head first, to chains.txt.

Buffers and inverters are known by their function in the cell models that the simulation runs (build/scan/cells.v),
not by their names: a cell with one input, one output and a single buf or not primitive between them. This takes
in the clock inverters and buffers (CKINVDC, HB) that placement picks when it sizes a cell, and nothing with a
second input.

At the top, a chain that reaches a partition's scan_out pin through its clamp continues as that partition chain,
with the length and inversion traced in the partition's netlist, from the partition's scan_in pin of the same
chain. Every partition chain must be reached from exactly one top port. A clamp is an AND2 cell with exactly one
input that comes from a clamp enable copy (u_iso*.open*_q) through buffers and inverters only, and that input must
carry the copy's Q, which is an odd number of inverters after its QN. The chain goes on through the other input.
An AND2 cell whose enable passes any other cell, or is the inverse of the copy, stops the trace, because such a
cell is either not a clamp or a clamp that is open while SNAP is off.

Every scan flop (SDFHx1 to SDFHx3) has only QN, so a chain inverts once for each flop and once for each inverter
on its scan path. The placed netlists have no inverter on a scan path, so a chain inverts when its length is odd.

=========  ========  ================  ===========  =============  ===========
Level      Ports     Chains            Clock        Flops a chain  Inverting
=========  ========  ================  ===========  =============  ===========
sre_part   7:0       8                 clk          1,091          all
sre_top    63:0      64 (partitions)   gated clk    1,091          all
sre_top    78:64     15                clk          959            all
sre_top    79        1                 pclk         298            no
=========  ========  ================  ===========  =============  ===========

These are the chains of the netlists of the Results section: 8,728 scan flops in the partition and 14,683 in the
top. The top's count leaves out the 82 flops that are kept out of its chains (u_power_seq, the clamp enable copies
u_iso*.open*_q, u_spine.part_rst_n and u_rst_sync).

Scan shift
----------

With test_mode and scan_en high, each chain gets a new random bit in every cycle of its own clock for 2 x LONGEST +
64 cycles, where LONGEST is the longest chain. scan_out is sampled at the falling edge, so the bit sent in cycle
t must be seen in cycle t + L, where L is the chain's traced length, inverted when the chain inverts. Every bit
from cycle L on is compared, which is LONGEST + 64 bits or more for each chain, so every flop position carries
checked data. An unknown or wrong bit fails the chain. On a failure the bench searches for a delay and polarity
that fit and prints them. Windows of shifting are separated by one capture cycle (scan_en low), and the check is
made in every window: two windows in the partition and three in the top.

At the top both clk and pclk run at 200 MHz, pclk 1.7 ns behind clk, and each chain shifts on its own clock.

Power controls in test mode
---------------------------

The top's scan run first brings the sequencer to ON through its ports: both resets, CMD.POWER_ON over APB and a
board regulator model whose power-good follows pwr_snap_en by 16 clk cycles. Four cycles after the state register
(u_power_seq.state_q) reads ON the bench checks that pwr_snap_en is high, every clock gate enable is high, every
partition reset is released and every clamp enable copy is known. It then raises test_mode and runs the scan
windows. From the rise of test_mode to four cycles after the last capture, a change of any of these signals at
any time is counted as a move:

==============================  ==========================================================================
Signal                          Observed at
==============================  ==========================================================================
pwr_snap_en                     the top's port
sequencer state bits 4:1        QN of u_power_seq.state_q[4:1] (pwr_snap_en, clamp_open, part_rst,
                                part_clken)
clamp enable copies             QN of every u_iso*.open*_q flop (40 in the current netlist)
partition clock gate enables    ENA of u_clock_gate0.u_icg to u_clock_gate7.u_icg
partition resets                rst_n of u_part0 to u_part7
==============================  ==========================================================================

Every signal must have no move. Assertions inside the design are switched off once test mode is entered,
because they describe functional operation and capture data is random.

Off-on-off with unknown SNAP outputs
------------------------------------

xoff-top models a SNAP domain that is unknown while it is not on. Every net that a partition output drives in the
top netlist (2,448 nets, 306 for each partition) is forced to X whenever the sequencer's state register is not ON,
and released when it is. The bench first shifts random data into every top chain, which makes every scan flop of
the top known, then applies both resets at their minimum lengths (32 clk and 4 pclk cycles). From the end of the
resets it runs two power cycles. The first is POWER_ON, one snapshot started by frz_trig, POWER_OFF and 64 cycles
in OFF. The second is POWER_ON and a snapshot in which power-good falls 300 cycles after frz_ack rises, so that the
sequencer goes through ISOLATE to OFF while the top finishes the shifts and the stream, and 64 cycles in OFF. The
run drives rb_rdata at random, mem_wr_ready high at random and frz_ack three cycles behind frz_req. clk runs at
1.5 GHz and pclk at 200 MHz.

At every falling edge of clk and of pclk from the end of the resets, every flop of the top (14,765, scan and
non-scan) and every output port must be known. The log lists each flop that was ever unknown with the time it
first was, and a count for each unit.

Control outputs after reset
---------------------------

xreset-top starts every register of the top and the partitions unknown, with both resets low from time zero for
exactly their minimum lengths. The control outputs mem_wr_valid, mem_rd_ready, frz_req, pwr_snap_en, rb_shift and
rb_load must be known at every falling edge of clk from the release of rst_n, and apb_pready, apb_pslverr and
apb_irq at every falling edge of pclk from the release of prst_n. The run continues with the same two power cycles
as xoff-top, with the same check, and fails if a snapshot does not end within 6,000 cycles. The log gives the first
edge from which each output stayed known, counted from time zero.

Bad inputs
----------

``make gate-demos`` writes netlist copies with scripts/gate_mutants.py into build/scan/demos and runs the checks on
them. Each run must fail, and the target fails if one passes. A run named _sim simulates the faulty copy against
the chains traced in the good netlist, so that the bench itself is seen to catch the fault.

=======================  ================================================  ==========  ============================
Demo                     Input                                             Target      Failure seen
=======================  ================================================  ==========  ============================
part_missing             no netlist                                        scan-part   trace cannot read the file
part_cut                 SI of flop 500 of chain 3 tied low                scan-part   trace stops at 1'b0
part_cut_sim             the same                                          scan-part   chain 3 wrong, no delay fits
part_skip                SI of flop 700 of chain 5 taken from flop 698     scan-part   trace finds a flop on no
                                                                                       chain
part_skip_sim            the same                                          scan-part   chain 5 out after 1,090
                                                                                       cycles, not inverted
top_missing              no netlist                                        scan-top    trace cannot read the file
top_skip                 SI of flop 400 of chain 70 taken from flop 398    scan-top    trace finds a flop on no
                                                                                       chain
top_skip_sim             the same                                          scan-top    chain 70 out after 958
                                                                                       cycles, not inverted
top_no_hold              test_mode tied low at its 9 cell inputs in the    scan-top    every power control moves,
                         top                                                           64 partition chains fail
top_clamp_inverted       enable of the clamp on scan_out[32] inverted      scan-top    trace finds a clamp enabled
                         once more                                                     by the inverse of its copy
top_clamp_inverted_sim   the same                                          scan-top    chain 32 wrong, no delay
                                                                                       fits
top_clamp_gated          enable of the clamp on scan_out[45] passed        scan-top    trace finds an AND2 cell
                         through an OR2 cell with test_mode                            that is not a clamp
top_no_reset             D of the mem_wr_valid flop taken from its own QN  xreset-top  unknown samples after reset
top_clamp_lag            the 40 clamp enable copies loaded from            xoff-top    outputs and flops unknown
                         u_power_seq.state_q[3] instead of the next                    from the edge at which the
                         clamp bit                                                     sequencer leaves ON
=======================  ================================================  ==========  ============================

top_clamp_lag puts back the one-cycle lag of the clamp enable copies that xoff-top found before the copies were
given the sequencer's next clamp bit, and gives the same unknown flops as that netlist did.

Results
-------

Tests of commit ad8a6ff, seed 1, on the placed top netlist of the RTL of 23016e1 and the placed partition
netlist of the RTL of cb756fe (the partition's RTL is the same at 23016e1). The record is
runs/scan_02_clamp_trace.rst, and runs/scan_01_gate_tests.rst holds the runs on earlier netlists.

============  ======  ==========================================================================================
Target        Result  Figures
============  ======  ==========================================================================================
scan-part     pass    8 of 8 chains, 1,091 flops each, inverting, in both windows
scan-top      pass    80 of 80 chains pass in all three windows. pwr_snap_en, state bits 4:1, the 40 clamp
                      copies, the 8 clock gate enables and the 8 partition resets have no move.
xoff-top      pass    no flop and no output unknown at any edge of either clock through both power cycles. The
                      cut snapshot of the second cycle ends 196 ns after power-good falls.
xreset-top    pass    both power cycles end, the cut snapshot 195 ns after power-good falls. Clk controls,
                      rb_shift and rb_load known from clk edge 3 (rst_n rises after edge 32), APB outputs known
                      from pclk edge 3 (prst_n rises after edge 4)
gate-demos    pass    all 14 bad inputs fail
============  ======  ==========================================================================================

The partition resets of u_part0, u_part1, u_part4 and u_part5 pass through staging registers (u_spine.part_rst_n)
that reset on the synchronized rst_n. Both the staging registers and the synchronizer u_rst_sync must stay out of
the chains, or shift data reaches those four rst_n pins. The earlier netlists of runs/scan_01_gate_tests.rst show
both cases.

xoff-top failed on the netlists of 0ea08c5 for two causes, both removed in the RTL since. The clamp enable copies
followed state_q[3] one cycle late, so in the cycle in which the sequencer left ON the partitions' unknown outputs
passed the clamps. The copies now load the sequencer's next clamp bit (clamp_open_next) and switch at the same edge
as its state register. The partition's sp_out_data register (sre_fifo out_data_q) had no reset, so the spine's
staging registers u_spine.top_out_data were unknown after each power-up until the first word. That register now
resets.

Limits
------

- The runs are functional and have no delays, so they say nothing of shift timing or hold. The netlists are
  placed, before the clock tree, so hold buffers added later are not in them, and the runs must be repeated on
  the routed netlists.
- Capture cycles are checked only for the power controls. Captured values are not compared with a fault model,
  and no ATPG patterns are run.
- The partition's netlist in the top's scan run is the placed one of the partition's own flow, not a view of
  the routed partition.
- In xoff-top the partitions are their RTL and start unknown, and the forced nets are the top's side of the
  partition ports. The simulator's two-state random start for the partitions did not finish within 600 s, so
  an unreset register of a partition that reaches a partition output while SNAP is on also counts. Two power
  cycles with one snapshot each are run, with no restore, rollback or reset in the middle of an operation.
- The checks of xoff-top and xreset-top sample at the falling edges of both clocks. An unknown that appears and
  goes within half a cycle is not seen.
- xreset-top starts from all-unknown once, with one seed and one alignment of the two clocks.
