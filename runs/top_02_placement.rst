Top run T02: first placements
=============================

The top was placed with ``flow/sre_top/place.tcl`` (timing-driven global placement at a density of 0.55,
repair_design, repair_timing, legalization), at the slow corner with ideal clocks, RVT and LVT cells, and the
partitions as a stand-in with their outline and pins but no timing arcs. Paths into and out of the partitions are
therefore not timed. Slacks are in ps and TNS in ns.

The first placement of commit 1c000c8 put 63,609 of the top's cells in the channels and margins beside the
partitions, far from their registers, and the merger's read path crossed the die:

::

  u_merge.read_q[0][1]$_SDFF_PP0_/QN ... OA331x1 (491.7 ps slew) ... u_merge.out_data_q[230]$_DFFE_PP_/D
  -2258.0   slack (VIOLATED)

Soft blockages over the channels and margins now keep global placement in the spine and the lane strips. The lane
strips first took every clamp of a partition, which put the clamps of the spine outputs 160 um from the merger.
Only the cells that drive lane pins are fenced there now, each partition's beside it, together with its shift
counter.

==================================================================  ========  ==========
Run                                                                 WNS       TNS
==================================================================  ========  ==========
1c000c8, no blockages                                               -2258.0   -2,468.9
1c000c8, channels blocked, all clamps in the lane strips            -443.7    -450.1
1c000c8, only the lane clamps in the lane strips                    -271.3    -199.5
1c000c8, lane clamps and counters anywhere along the strip          -330.2    -175.7
7b4e5aa, 154 um partitions, same fences                             -457.1    -208.6
7b4e5aa, each partition's lane cells beside it                      -312.9    -172.5
==================================================================  ========  ==========

The last run has 40,218 cells besides 15,350 taps (38,109 in the spine, 2,030 in the lane strips and 79 repair
buffers in the channels), from 35,789 after synthesis. Its worst paths are the top's own logic, and each group
went to the RTL owner:

::

  u_lane_finish.count_q[4][9] -> 555 ps of buffered wire -> OR5, AO332, AND3, AND4 -> u_freeze.err_part_q[13]
  -312.91   slack (VIOLATED)
  u_power_seq.state_q[3] -> clamp enable tree -> u_iso4.gen_clamp[136].u_and -> OR2 -> rb_shift[64]
  -258.96   slack (VIOLATED)

The remaining groups need registers at the long hops: a per-partition done flag in the lane strip for u_freeze, a
copy of the clamp enable for each partition, and a terminal-count flag ahead of the sequencer's next state
(u_power_seq.count_q to state_q[3], -191 ps in the run before). The target of WNS -33 ps (5% of 666 ps) is not
reached.

Not checked: paths through the partitions, which the stand-in cannot time, the clock tree, hold (-15.7 ps before
any hold repair), SLVT cells, scan, and routing. The picture of the last run is ``top_02_placed.png``.
