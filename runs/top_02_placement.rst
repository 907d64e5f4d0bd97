Top run T02: first placements
=============================

The top was placed with ``flow/sre_top/place.tcl`` (timing-driven global placement at a density of 0.55,
repair_design, repair_timing, legalization), at the slow corner with ideal clocks and RVT and LVT cells. The first
runs had the partitions as a stand-in with their outline and pins but no timing arcs, so that paths into and out
of the partitions were not timed; the last two use the partition's early abstract, written from its placement.
Slacks are in ps and TNS in ns.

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
69ba975, partition abstract                                         -295.7    -182.8
85f291d, partition abstract, scan chains, fences with feed logic    -312.2    -121.5
bec6d33, 167 um partition, enable copies and completion fenced      -137.6    -12.5
bec6d33, the same with a second repair round                        -30.6     -0.3
0ea08c5, registered lane shift copies fenced too                    -14.6     -0.1
0ea08c5, staged partition resets kept out of the chains             -21.9     -0.1
==================================================================  ========  ==========

The run of 7b4e5aa on the stand-in has 40,218 cells besides 15,350 taps (38,109 in the spine, 2,030 in the lane
strips and 79 repair buffers in the channels), from 35,789 after synthesis. Its worst paths are the top's own
logic, and each group went to the RTL owner:

::

  u_lane_finish.count_q[4][9] -> 555 ps of buffered wire -> OR5, AO332, AND3, AND4 -> u_freeze.err_part_q[13]
  -312.91   slack (VIOLATED)
  u_power_seq.state_q[3] -> clamp enable tree -> u_iso4.gen_clamp[136].u_and -> OR2 -> rb_shift[64]
  -258.96   slack (VIOLATED)

Commit 85f291d answers with a registered clamp enable in each partition's clamp block (u_iso<p>.open_q), a
registered completion of the lane counters and a registered expiry of the sequencer's counter. The fences now also
take the logic that feeds only one strip's cells, because the placer keeps all other cells out of a fence and the
counters' increment logic otherwise sat outside it. Fencing open_q in the lane strip as well, on a working tree
between 7b4e5aa and 85f291d, made the worst slack -328 ps instead of -207 ps, because the same register drives the
clamps of the spine outputs at the partition's inner edge, so open_q stays free. The run of 85f291d has 43,959
cells besides the taps (41,867 in the spine, 1,941 in the lane strips and 151 in the channels), with 12,601 flops
in 16 chains and 44 kept out:

::

  u_iso6.open_q -> 8 buffers -> u_iso6.gen_clamp[305].u_and -> OR3, OA21, AO21, AND2, 4 buffers -> u_freeze.cmd_valid_q[3]
  -312.25   slack (VIOLATED)
  u_merge.out_data_q[199]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  591.71  854.04 -262.34 (VIOLATED)

Both needed registers in the RTL, which the RTL owner added by commit bec6d33: the partitions' clamped status
registered before u_freeze reads it, a second clamp enable for the inner-edge clamps, and each merger buffer's
head and next word mirrored in registers. With the partition grown to 104.328 x 167.13 um, each lane clamp enable
(u_iso<p>.open_q) fenced in its strip and the lane counters' completion fenced at the spine's centre, the worst
path was the lane clamp enable through weak cells:

::

  u_iso6.open_q (QN 98.74) -> INVx1 (193.93) -> BUFx3 (277.58) -> BUFx2 (367.77) -> u_iso6.gen_clamp[136].u_and
  (463.44) -> OR2x2 (515.54) -> rb_shift[96], -137.65 slack (VIOLATED)

The first repair had spent its passes on a few clock gate enables that it then set apart (RSZ-9934), and had not
sized these cells. A second repair round after legalization now sizes them, and the run reaches the target of
5% of the period (WNS -33 ps):

::

  stage 3_place
  wns_ps -30.6
  tns_ps -322.0
  hold_wns_ps -0.1

Its 30 worst ends are the merger's and splitter's remaining-word counts (u_merge.remain_q, u_split.remain_q), the
mirrors, four lane counter bits and two output bits, all within 31 ps. It has 52,804 cells besides the taps, from
41,748 after synthesis, and passes the floorplan check (spine utilization 0.241, 170 cells in the channels).

Commit 0ea08c5 registers each partition's clamped rb_shift[16p] in the lane finisher (u_lane_finish.gen_lane[p]),
which the fences now take with the rest of partition p's lane cells, and reworks the merger's mirrors and port
flops. Its placement has 52,874 cells from 42,498 after synthesis, 14,688 flops in the 16 chains and 76 kept out,
and passes the floorplan check:

::

  stage 3_place
  wns_ps -14.6
  tns_ps -101.2
  hold_wns_ps -3.5
  u_merge.avail_q[4][9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  603.78  618.40  -14.61 (VIOLATED)

The scan shift simulation of that layout found the spine's staged partition resets (u_spine.part_rst_n of
partitions 0, 1, 4 and 5) in the clk chains, so that shift moved those partitions' resets. They are now kept out
of the chains with the sequencer and the clamp enables (80 flops in all), and the same RTL places at -21.9 ps and
-0.14 ns, which is within the run-to-run spread of a few ps.

A trial with SLVT cells as well, on a working tree of the RTL, read -99 ps where RVT and LVT alone read -59 ps on
the same netlist inputs, so the flavours are left at RVT and LVT.

Not checked: the clock tree, the abstract's clock insertion (its views have ideal clocks), the fast corner, and
routing. The picture of the last run is ``top_02_placed.png``. The RTL of each run is the commit named, taken with
git archive, since the working tree changes during the day.
