Gate-level tests
================

The placed netlists of the partition (sre_part) and the top (sre_top) are simulated with the kit's cell models in
four states, with specify blocks off and no delays. Four runs use them. Two shift random data through every scan
chain, and the top's run also watches the power controls while test mode is on. The other two start the top from
unknown values and check that no unknown reaches its always-on logic or its control outputs. The top's scan run
places the partition's netlist in all eight partition instances, so it shifts through all 80 chains. The
four-state runs use the partition's RTL, so that the top netlist is judged alone.

=============  ====================================  ==========================  ======================
Target         Netlist                               Bench                       File list
=============  ====================================  ==========================  ======================
scan-part      build/sre_part/3_place.v              tests/scan/scan_part_tb.sv  tests/scan/part.f
scan-top       both placed netlists                  tests/scan/scan_top_tb.sv   tests/scan/top.f
xoff-top       build/sre_top/3_place.v, part RTL     tests/scan/xoff_top_tb.sv   tests/scan/xoff.f
xreset-top     build/sre_top/3_place.v, part RTL     tests/scan/xreset_top_tb.sv tests/scan/xreset.f
=============  ====================================  ==========================  ======================

``make gate-tests`` runs all four and fails if any of them fails. ``make gate-demos`` runs the checks on netlist
copies with known faults (see Bad inputs). Each run ends with ``GATE PASS`` or ``GATE FAIL``, and the target
passes only on exit code 0, ``GATE PASS`` and no ``FAIL`` line in the log. A run that does not end within
GATE_TIMEOUT seconds (600) fails. scan-top takes about two minutes, the four-state runs 5 to 45 s and the
partition's run 2 s. The simulator runs with four threads.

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
on no chain. At the top, a chain that reaches a partition's scan_out pin through its clamp (an AND2 cell whose
other input comes from a clamp enable copy u_iso*.open*_q through buffers and inverters only, open in test)
continues as that partition chain, with the length and inversion traced in the partition's netlist, from the
partition's scan_in pin of the same chain. Every partition chain must be reached from exactly one top port. It
writes the length, the inversion and the clock of every chain as constants for the bench (part_chains.svh or
top_chains.svh under GATE_OUT), and the flop names of every chain, head first, to chains.txt.

Every scan flop (SDFHx1 to SDFHx3) has only QN, so a chain inverts once for each flop and once for each inverter
on its scan path. The placed netlists have no inverter on a scan path, so a chain inverts when its length is odd.

=========  ========  ================  ===========  =============  ===========
Level      Ports     Chains            Clock        Flops a chain  Inverting
=========  ========  ================  ===========  =============  ===========
sre_part   7:0       8                 clk          1,091          all
sre_top    63:0      64 (partitions)   gated clk    1,091          all
sre_top    77:64     14                clk          959            all
sre_top    78        1                 clk          958            no
sre_top    79        1                 pclk         298            no
=========  ========  ================  ===========  =============  ===========

These are the chains of the netlists of the Results section: 8,728 scan flops in the partition and 14,682 in the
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
top netlist (2,456 nets, 307 for each partition) is forced to X whenever the sequencer's state register is not ON,
and released when it is. The bench first shifts random data into every top chain, which makes every scan flop of
the top known, then applies both resets at their minimum lengths (32 clk and 4 pclk cycles). From the end of the
resets it runs two power cycles. The first is POWER_ON, one snapshot started by frz_trig, POWER_OFF and 64 cycles
in OFF. The second is POWER_ON and a snapshot in which power-good falls 300 cycles after frz_ack rises, so that the
sequencer goes through ISOLATE to OFF while the top finishes the shifts and the stream, and 64 cycles in OFF. The
run drives rb_rdata at random, mem_wr_ready high at random and frz_ack three cycles behind frz_req. clk runs at
1.5 GHz and pclk at 200 MHz.

At every falling edge of clk and of pclk from the end of the resets, every flop of the top (14,764, scan and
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
them. Each run must fail, and the target fails if one passes.

===============  ======================================================  ===========  ===============================
Demo             Input                                                   Target       Failure seen
===============  ======================================================  ===========  ===============================
part_missing     no netlist                                              scan-part    trace cannot read the file
part_cut         SI of flop 500 of chain 3 tied low                      scan-part    trace stops at 1'b0
part_cut_sim     the same, against the good netlist's chains             scan-part    chain 3 wrong, no delay fits
part_skip        SI of flop 700 of chain 5 taken from flop 698           scan-part    trace finds a flop on no chain
part_skip_sim    the same, against the good netlist's chains             scan-part    chain 5 out after 1,090 cycles,
                                                                                      not inverted
top_missing      no netlist                                              scan-top     trace cannot read the file
top_skip         SI of flop 400 of chain 70 taken from flop 398          scan-top     trace finds a flop on no chain
top_skip_sim     the same, against the good netlist's chains             scan-top     chain 70 out after 958 cycles
top_no_hold      test_mode tied low at its 5 cell inputs in the top       scan-top     every power control moves,
                                                                                      64 partition chains fail
top_no_reset     D of the mem_wr_valid flop taken from its own QN        xreset-top   5,727 unknown samples
===============  ======================================================  ===========  ===============================

xoff-top has no demo of its own because it fails on the current netlist (see Results).

Results
-------

Tests of commit c5245e6, seed 1, on netlists of the RTL of 0ea08c5 (rtl/ is the same at f1777c7): the partition
netlist of 11:31 and the top netlist of 12:20, which keeps u_spine.part_rst_n and u_rst_sync out of the chains.
The tests of f8f1ca9 give the same results on the top netlist of 12:42. The record, with the runs on earlier top
netlists, is runs/scan_01_gate_tests.rst.

============  ======  ==========================================================================================
Target        Result  Figures
============  ======  ==========================================================================================
scan-part     pass    8 of 8 chains, 1,091 flops each, inverting, in both windows
scan-top      pass    80 of 80 chains pass in all three windows. pwr_snap_en, state bits 4:1, the 40 clamp
                      copies, the 8 clock gate enables and the 8 partition resets have no move.
xoff-top      fail    rb_wdata, rb_shift, rb_load and scan_out 63:0 unknown for one cycle when the first ON
                      ends. u_spine.top_out_data (512 flops) and one bit of scan_out 78:64 unknown after each
                      power-up. Flops ever unknown: u_merge 2,674, u_spine 580, u_lane_finish 97, u_split 72,
                      u_freeze 13, u_cdc 4. The cut snapshot of the second cycle does not end
xreset-top    pass    both power cycles end, the cut snapshot 194 ns after power-good falls. Clk controls known
                      from clk edge 3 and rb_shift, rb_load from edge 4 (rst_n rises after edge 32), APB
                      outputs known from pclk edge 3 (prst_n rises after edge 4)
gate-demos    pass    all ten bad inputs fail
============  ======  ==========================================================================================

The partition resets of u_part0, u_part1, u_part4 and u_part5 pass through staging registers (u_spine.part_rst_n)
that reset on the synchronized rst_n. Both the staging registers and the synchronizer u_rst_sync must stay out of
the chains, or shift data reaches those four rst_n pins. The earlier netlists of the record show both cases.

xoff-top fails for two causes. The clamp enable copies follow state_q[3] one cycle late, so in the cycle in which
the sequencer leaves ON the clamps are still open and the partitions' unknown outputs reach the pins and, at the
next edge, the merger, splitter, lane strip and spine status registers. Separately, the partition's sp_out_data
register (sre_fifo out_data_q) has no reset, so after power-up the spine's staging registers u_spine.top_out_data
of partitions 0, 1, 4 and 5 (512 flops) are unknown until the first word, and scan_out shows one of them because it
ends a chain. That second cause comes from the partition's own RTL, not from the forcing.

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
  the partitions' own unreset registers also count (the second cause in Results). Two power cycles with one
  snapshot each are run, with no restore, rollback or reset in the middle of an operation. While the first
  cause stands, the second cycle runs on a top already made unknown by the first.
- The checks of xoff-top and xreset-top sample at the falling edges of both clocks. An unknown that appears and
  goes within half a cycle is not seen.
- xreset-top starts from all-unknown once, with one seed and one alignment of the two clocks.
