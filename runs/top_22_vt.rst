Top run 22: LVT twins on the ECO's extraction, and one cut ahead of north_1
===========================================================================

Run T22 is the top's layout on the flow of 629524e (RTL of 8f4f12d, partition of run 17), for the two misses of
the sign-off T21 (runs, top 21):

- slack, -4.4 ps at SS on mem_rd_data into the splitter's beat registers. The ECO decides on its session's timing
  before it routes the changed nets again, and that timing read this class several ps better than the
  extraction after the routes. The sign-off also counted the port budgets at SS from a register 3.9 ps later than
  the flow's reference (522.7 against 518.8 ps), since its mean arrival takes in every register of the flat
  layout, the partitions' own among them, which the partition's timing view does not show. A new stage after the
  ECO (flow/sre_top/vt.tcl, ``6_vt``) reads the ECO's own extraction at SS and FF, with the same extra hold on
  mem_rd_data as the ECO (``::eco(port_hold_margin)``, 10 ps), and gives each cell on an end under 10 ps of setup
  slack at SS (``::vt(setup_margin)``: the ECO's 5 ps, the 3.9 ps of the reference and the 1.2 ps by which fill moved
  the worst end in run T21) its LVT twin in place, where every pin of the cell keeps the hold margin (12 ps) and a
  guard of 4 ps at FF. A twin has the same footprint and pins, so no wire changes and the extraction stays valid;
  each swap is judged on the timing after the swaps before it, and a last pass would put back to RVT any swapped
  cell whose pins ended under the hold margin.
- clocks, port skew 33.8 ps at SS against 33.3 at u_iso1.open_q[0]: the ECO takes one delay buffer out ahead of
  clock_tap_north_1 instead of two (``::eco(tap_delay_cuts)``).

The settings changed, so ``make gds-top`` laid out the whole top again from the floorplan, 12 min 25 s on CPUs 8 to
11 with four threads; the stages before the ECO repeat run T21's figures.

Layout
------

=============  ========  =========  ========  ====================================================
Stage          WNS, SS   TNS        Hold, FF  Note
=============  ========  =========  ========  ====================================================
5_grt          -9.2      -250.5     +19.9     as run T21
6_route        -4.7      -15.3      -0.0      hold at FF before the ECO
6_eco          +1.0      0          +13.1     ECO's own extraction, with the extra hold on mem_rd_data
6_vt           +5.0      0          +12.5     704 cells to LVT in place, none put back
final          +4.9      0          +12.4     router violations 0
=============  ========  =========  ========  ====================================================

::

  eco: clock_tap_north_1_delay_4_buffer taken out ahead of clock_tap_north_1
  eco: clock_tap_north_2_delay_3_buffer taken out ahead of clock_tap_north_2
  eco: 41 hold buffers taken out on 104 ends under 5 ps of setup slack
  eco: 7909 cells new, resized, moved or mirrored, 29 to LVT in place, 13831 nets routed again
  vt: round 0, 334 ends under 10 ps of setup slack, 704 cells to LVT
  vt: round 1, 29 ends under 10 ps of setup slack, 0 cells to LVT
  vt: 0 of 704 cells back to RVT for hold under 12 ps
  final.gds sha256 5996d3a648b42c45...

A reading of the final top by a script of the flow's timer outside the flow, by input class (worst setup at SS and
worst hold at FF, the flow's extraction, the constraints as committed):

==============  ===========  ===========  ===========
Class           T21 6_eco    T22 final    T22 hold FF
==============  ===========  ===========  ===========
mem_rd_data     +0.6         +10.0        +16.7
mem_rd_valid    +6.9         +7.5         +13.5
mem_wr_ready    +17.8        +17.9        +20.5
==============  ===========  ===========  ===========

The 29 ends still under 10 ps are in the merger (u_merge.occupancy_q into the next_mirror_q registers, +4.8 ps
at SS in the flow), whose cells are all LVT already; their capture registers stand on the merger's own early
tap, 72 ps before the launch.

Whole sign-off T22
------------------

``signoff run signoff/sre_top.toml --record -j 12`` on 629524e, from 00:36 to 03:39 (3 h 3 min, beside the
release trial R01, the own checks C10 and the hand-off build), on this layout, with the partition's layout,
views and sign-off of runs 17 and 18. It ended SIGNOFF PASS:

::

  PASS  lock, size, structure, design, placement, bench (16 of 16), crossings (10 of 10), equiv, coverage,
        rtl (6 of 6), gatesim (24 of 24), grid, macros, parasitics, electrical (19 of 19), slack (54 of 54),
        corners, mutants, power, lvs, ir, routing (4,693 s), drc (7,844 s), constrained (26 of 26),
        clocks (24 of 24), exceptions, sdc (30 of 30), levels, goals, faults (3 of 3)
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

  setup/func/SS   +3.2 ps, rb_rdata[952] into u_part7 (through the partition's SS view)
                  +5.7 ps, mem_rd_data[123] into u_split.gen_beat[1].data_q[123]
  hold/func/FF    +11.5 ps, u_split.gen_beat[1].data_q[73] to u_split.gen_beat[0].data_q[94]
  port skew       31.8 ps at SS (u_lane_finish.finish_q[3], north_3, early), 21.8 ps at TT and 29.7 ps at FF
                  (u_lane_finish.finish_q[1], north_1, late), against 33.3
  clock skew      65.9 ps, latency 486.7 ps (SS mean), clock slew 29.1 ps at TT
  power           401.9 mW; ir 1.64% (11.5 mV); drc no marker beyond the stock rules on 423 of 2112 windows
  coverage        lines 99.2%, branches 98.6%; mutants 93.3% by the design's own bench alone

Both misses of T21 are closed. mem_rd_data, which read -4.4 ps in T21, reads +5.7 ps; the sign-off counts its
budgets from u_merge.entry_data_q[1][48] at 522.1 ps at SS. The worst end is now rb_rdata into the partitions'
SS view, +3.2 ps, whose cells were LVT already. The port skew at SS passes by 1.5 ps, on the lane 3 finish
registers of clock_tap_north_3, which stand 31.8 ps before the port registers' mean; that tap was not changed.
That margin, and the 3.6 ps left at FF on north_1, are thin; any later change to the taps needs a fresh read of
both corners.

Own checks C10 and gate-level run S09 on this layout
----------------------------------------------------

``make -j 1 CHECKS_CPUS=12-14 CHECKS_THREADS=3 flat-timing-top clock-tree-check``, then ``make vt-share
utilization clamp-check``, from 01:28 to 03:32 on three CPUs beside the sign-off, on the final layouts of runs T22
and 17. Every check passed:

::

  mode     corner     setup      hold  setup TNS port setup  port hold registers unclocked unconstrained  result
  func     SS          15.8      35.5        0.0       23.3       12.4     84640         0             0  pass
  func     FF         298.6      12.3        0.0      153.2        4.5     84640         0             0  pass
  snapoff  SS          15.8      35.5        0.0       23.3       12.4     84640         0             0  pass
  snapoff  FF         298.6      12.3        0.0      153.2        4.5     84640         0             0  pass
  shift    SS         354.0      35.5        0.0      258.8       32.4     84640         0             0  pass
  shift    FF         485.2      12.3        0.0      428.0       12.4     84640         0             0  pass
  insertion 517.7 ps at u_merge.gen_buffer[0].gen_entry[4].word_q[37]$_DFF_P_/CLK, skew 103.5 ps     (SS)
  insertion 327.6 ps at u_iso6.open_q[1]$_DFF_P_/CLK, skew 58.7 ps                                    (FF)
  vt-share: PASS (top 25,825 LVT of 75,508 cells, no SLVT)   utilization: PASS   clamps: PASS (306 of 306 each)

The flat port hold at FF stays at +4.5 ps: the threshold stage kept the ECO's extra hold on mem_rd_data.

S09: ``make reset-gate-final`` on the final netlists of runs T22 and 17 passed (xreset-top: 0 unknown samples
after reset, sequence completed; xoff-top: 0 unknown flop and output samples, sequence completed).

``make handoff`` was built again on this layout (3 min for the top; the partition's views were current). Its
timing summary reads +4.9 ps setup at SS and +12.4 ps hold at FF in func and snapoff; its static drop at 1.25
times the workload's power is 1.33% on VDD, 1.03% on VDD_SNAP and 1.16% on VSS.
