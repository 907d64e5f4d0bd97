Run S01: scan shift and four-state runs of the placed netlists
==============================================================

The four gate-level runs of mk/gatetests.mk (seed 1) were made on the placed partition netlist of 11:31 and on
three placed top netlists, all of the RTL of 0ea08c5. The first top netlist (11:41) had u_spine.part_rst_n and
u_rst_sync in its chains, the second (12:13) keeps u_spine.part_rst_n out, and the third (12:20) keeps u_rst_sync
out as well. The third was placed with flow settings not yet committed at the time of the run. The tests were
those of commit 1227bea on the first two, and of 60151b0, 972ee36 and c5245e6 on the third. A fourth netlist
(12:42) was tested at f8f1ca9.

Scan shift
----------

Every chain of both levels flushes with its traced length and inversion, in every window:

::

  8728 of 8728 scan flops on 8 chains
  scan-part: 8 passed, 0 failed
  14682 of 14682 scan flops on 80 chains
  window 0 chain 0 (clk): 1155 bits after 1091 cycles, inverted, pass
  window 0 chain 78 (clk): 1288 bits after 958 cycles, not inverted, pass
  window 0 chain 79 (pclk): 1948 bits after 298 cycles, not inverted, pass
  scan-top: 80 passed, 0 failed

The first two top netlists were run with the partitions as RTL and their 16 own chains. From c5245e6 on, the
top's scan run takes the placed partition in all eight instances and shifts through all 80 chains, the 64
partition chains through the clamps. That run takes about two minutes.

A fourth top netlist (12:42) renamed some clamp cells (remap13348, for example) and gave them the partition's
scan_out on pin B. The trace then stopped, as a check that cannot follow a chain must:

::

  scan_chains: chain 34 stops at net net7064 after 0 flops: no flop, buffer or inverter drives it
  top: chains not traced

From f8f1ca9 on, the trace recognizes a clamp as an AND2 cell with one input from a clamp enable flop
(u_iso*.open*_q) through buffers and inverters, and follows the other input. On the 12:42 netlist all 80 chains
pass, the other three runs give the results of the 12:20 netlist, and all ten bad inputs of gate-demos fail.

Power controls in test mode
---------------------------

With the sequencer in ON and test_mode high, pwr_snap_en, state_q[4:1], the clamp enable copies and the eight
clock gate enables did not move on any top netlist. The partition resets did, until the third netlist. On the
first, the staging registers u_spine.part_rst_n[0], [1], [4] and [5] were scan flops, so shift data went straight
to the rst_n pins of those four partitions (0, 1 and X). Those registers were then kept out of the chains. On the
second they still reset on the synchronized rst_n, and its synchronizer u_rst_sync was in the top's chains, so
every 0 shifted through its second stage reset the four partitions:

::

  ERROR: tests/scan/scan_top_tb.sv:29: partition resets moved from 00000000000000ff to 00000000000000cc at   638.0 ns
  held in test: partition resets, 1921 moves, FAIL

With u_rst_sync kept out of the chains as well, nothing moves and scan-top passes:

::

  held in test: partition resets, 0 moves, pass
  scan-top: pass (5 s, build/sre_top/3_place.v)

===================================  ================  ================  ================
Partition resets in test mode        Netlist of 11:41  Netlist of 12:13  Netlist of 12:20
===================================  ================  ================  ================
u_spine.part_rst_n in the chains     yes               no                no
u_rst_sync in the chains             yes               yes               no
moves of u_part0, 1, 4, 5 rst_n      5,294 (0, 1, X)   1,921 (to 0)      0
moves of the other controls          0                 0                 0
===================================  ================  ================  ================

Off-on-off with unknown SNAP outputs
------------------------------------

xoff-top fails on all three netlists for two causes. When the sequencer leaves ON, the clamp enable copies close
one cycle later, so the forced unknowns pass the clamps for that cycle:

::

  ERROR: tests/scan/xoff_top_tb.sv:44: outputs unknown at  8041.000 ns (clk, state 10101): rb_wdata 1024,
    rb_shift 128, rb_load 128, mem 000, frz_req 0, apb 000, pwr_snap_en 1, scan_out 64
  xoff-top: unknown flops in u_lane_finish: 8, first at  8041.950 ns
  xoff-top: unknown flops in u_merge: 2136, first at  8041.950 ns
  xoff-top: unknown flops in u_split: 8, first at  8042.616 ns

(lines of the 12:13 netlist; the 12:20 netlist gives the same counts 5 ns earlier).

A copy of the 12:20 netlist with every one of its 2,437 AND2 clamp cells enabled from state_q[3] through one
inverter, instead of from the copies (``scripts/gate_mutants.py --fault clamp-direct``), was run the same way. No
output was unknown at the ON to ISOLATE edge any more, and the unknown flops of u_lane_finish, u_split and the
spine's status registers were gone. 129 flops of u_merge (124 of them in partition 7's buffer, plus occupancy_q and
write_q) still went unknown at that edge. The 19 clamps that placement merged into other cells, among them the
sp_out_valid clamp of partition 7 (gen_clamp[168] of u_iso7), were not rewired by the copy and still take the
lagging enable. So the lag of the copies is the cause, and a fix must reach every clamp, merged or not.

The other cause is in the partition's RTL. sre_fifo's out_data_q (sp_out_data) has no reset, so after power-up the
spine's staging registers u_spine.top_out_data of partitions 0, 1, 4 and 5 (512 of the 580 u_spine flops) are
unknown from the second edge in ON until the first word. On the 12:20 netlist one of them ends a chain, so scan_out
shows the same unknown for 32 samples. A first attempt gave the partitions the simulator's two-state random start
to keep their own unknowns out. It did not finish within 600 s (the four-state run takes 12 s), so the run stays in
four states.

The sequence was then extended by a second power cycle in which power-good falls 300 cycles into a snapshot.
On the 12:20 netlist the unknowns from the first cycle spread through the lane strip (97 flops), the splitter
(72), the merger (2,678) and the freeze controller (13), and the cut snapshot never ends:

::

  ERROR: tests/scan/top_harness.svh:158: snapshot not finished after 6000 cycles
  xoff-top: unknown flops in u_freeze: 13, first at  8372.286 ns

On the copy with the clamps enabled straight from the sequencer, the cut snapshot ends 194 ns after power-good
falls, and the unknown flops are those of u_spine.top_out_data (512) and 195 of u_merge behind the merged clamps.

=================================  =================  ==================================
xoff-top on the 12:20 netlist      As placed          Clamps straight from the sequencer
=================================  =================  ==================================
outputs unknown when ON ends       yes (one cycle)    no
unknown flops                      3,444              707
cut snapshot ends                  no                 yes
=================================  =================  ==================================

Control outputs after reset
---------------------------

xreset-top passes on all three netlists, and with the second power cycle on the 12:20 netlist, where the cut
snapshot ends 194 ns after power-good falls. From an all-unknown start with both resets at their minimum lengths,
every control output is known long before the reset ends:

::

  known: mem_wr_valid from clk edge 3 (rst_n rises after edge 32)
  known: rb_shift and rb_load from clk edge 4
  known: apb_pready from pclk edge 3 (prst_n rises after edge 4)
  xreset-top: 0 unknown samples after reset, sequence completed

Bad inputs
----------

``make gate-demos`` made all ten of its bad inputs fail, among them a cut chain in the partition, a skipped flop in
each level seen by the trace and by the simulation, the sequencer's test_mode hold removed and the reset of the
mem_wr_valid flop removed. At c5245e6 on the 12:20 netlist, without the hold pwr_snap_en moved 12 times, the state
bits 48 times and the partition resets 36 times, and 64 partition chains failed because their clamps closed.
Without the reset, xreset-top counted 5,727 unknown samples.

Not checked
-----------

The routed netlists, shift timing, captured values, a loss of power-good in a restore or rollback, and a reset in
the middle of an operation. The four-state runs use the partitions' RTL.
