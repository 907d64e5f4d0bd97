Run S02: chain trace through a resized clamp enable, and the four-state runs on 23016e1
=======================================================================================

The four gate-level runs of mk/gatetests.mk at ad8a6ff (seed 1) were made on the placed top netlist of 14:02, of
the RTL of 23016e1, and the placed partition netlist of 14:16, of the RTL of cb756fe (the partition's RTL is the
same at 23016e1). Both netlists were copied to build/scanwork before the runs. The simulator ran with two threads.

Cause
-----

The first rerun stopped in the chain trace of the top:

::

  scan_chains: chain 32 reaches u_iso4.gen_clamp[0].u_and, an AND2 cell that is not a clamp
  top: chains not traced

Each clamp enable copy is a DFFHQN flop, which has QN only, so synthesis puts an inverter after it for the copy's Q
and buffers that Q out to the clamps. The inverter after u_iso4.open_q[0] (instance _043344_) is an INVx3 in the
synthesized netlist, and placement sized it up to CKINVDCx20, a clock inverter of the same function. The trace knew
inverters only by the name prefix INV, so it could not follow the enable of the 45 clamps behind that inverter, and
the clamp on scan_out[32] is one of them. The netlist itself is sound: every one of the 2,400 AND2 cells in u_iso0
to u_iso7 takes its enable from a copy through buffers and inverters only, with the copy's Q.

Fix
---

The trace now knows buffers and inverters by their function in the cell models that the simulation runs: a cell
with one input, one output and a single buf or not primitive. This takes in CKINVDCx5p33 to CKINVDCx20, HB1xp67
to HB4xp67 and the BUF and INV cells, 74 cells in all with both flavours, and nothing with a second input. The
clamp test gained a check of polarity: the enable must be the copy's Q, an odd number of inverters after its QN,
since an AND2 cell on the copy's QN would be open while SNAP is off. Three new bad inputs show that the trace still
stops where it must: a clamp enable inverted once more, a clamp enable passed through an OR2 cell with
test_mode, and the same inverted clamp simulated against the good netlist's chains.

A fourth new bad input puts back the lag that xoff-top found on 0ea08c5 (run S01): the 40 copies load
u_power_seq.state_q[3] through one inverter instead of the sequencer's next clamp bit. xoff-top passes on the
netlist as placed, so this copy is the run that shows it failing.

Results
-------

::

  8728 of 8728 scan flops on 8 chains
  scan-part: pass (2 s, build/scanwork/part_3_place.v)
  14683 of 14683 scan flops on 80 chains
  scan-top: pass (121 s, build/scanwork/top_3_place.v build/scanwork/part_3_place.v)
  xoff-top: 0 unknown flop samples, 0 unknown output samples, sequence completed
  xoff-top: pass (45 s, build/scanwork/top_3_place.v)
  xreset-top: 0 unknown samples after reset, sequence completed
  xreset-top: pass (7 s, build/scanwork/top_3_place.v)

==============================  =========================  =========================
xoff-top                        0ea08c5 (S01, 12:20)       23016e1 (14:02)
==============================  =========================  =========================
outputs unknown when ON ends    yes, for one cycle         no
unknown flops                   3,444                      0
cut snapshot ends               no                         yes, 196 ns after
                                                           power-good falls
result                          fail                       pass
==============================  =========================  =========================

Both causes of S01 are gone at 23016e1. The copies load clamp_open_next and switch at the same edge as the
sequencer's state register, and the partition's word register (sre_fifo out_data_q) resets, so u_spine's staging
registers are known after each power-up. Every one of the 14,765 flops of the top and every output is known at
every falling edge of clk and pclk through both power cycles.

xreset-top passes as before. Every clk control output, rb_shift and rb_load included, is known from clk edge 3
(rst_n rises after edge 32), and the APB outputs from pclk edge 3 (prst_n rises after edge 4). The cut snapshot
ends 195 ns after power-good falls.

The partition was placed again at 15:30 from the same RTL. With that netlist scan-part passed in 2 s and scan-top
in 138 s, with the same chains and no move of a power control.

The top's chains changed since S01: chains 64 to 78 hold 959 flops each and all invert, where chain 78 held 958
and did not, so the top has 14,683 scan flops.

Bad inputs
----------

``make gate-demos`` made all 14 of its bad inputs fail in 498 s, the ten of S01 and the four new ones. Lines of
its log:

::

  demo top_clamp_inverted: fails as it must (scan_chains: chain 32 reaches u_iso4.gen_clamp[0].u_and, a clamp
    enabled by the inverse of u_iso4.open_q[0]$_DFF_P_)
  demo top_clamp_inverted_sim: fails as it must (scan-top: 79 passed, 1 failed)
  demo top_clamp_gated: fails as it must (scan_chains: chain 45 reaches u_iso5.gen_clamp[5].u_and, an AND2 cell
    that is not a clamp)
  demo top_clamp_lag: fails as it must (xoff-top: 12497952 unknown flop samples, 6795 unknown output samples,
    sequence FAILED)

On the copy with the lagging copies, xoff-top fails from the edge at which the first ON ends, with the unknown
flops of S01 in the same units and counts:

::

  ERROR: tests/scan/xoff_top_tb.sv:44: outputs unknown at  8696.000 ns (clk, state 10101): rb_wdata 1024,
    rb_shift 128, rb_load 128, mem 000, frz_req 0, apb 000, pwr_snap_en 1, scan_out 64
  xoff-top: unknown flops in u_merge: 2674, first at  8696.628 ns
  xoff-top: unknown flops in u_spine: 580, first at  8696.628 ns
  xoff-top: unknown flops in u_lane_finish: 97, first at  8696.628 ns
  xoff-top: unknown flops in u_split: 72, first at  8697.294 ns
  xoff-top: unknown flops in u_freeze: 13, first at  9031.626 ns
  xoff-top: unknown flops in u_cdc: 4, first at  9144.846 ns
  xoff-top: 12497952 unknown flop samples, 6795 unknown output samples, sequence FAILED

That copy also leaves the cut snapshot of the second cycle unfinished, as in S01, so the lag alone accounts for
those figures.

Not checked
-----------

The routed netlists, shift timing and captured values, as in S01. The four-state runs use the partitions' RTL.
