Top run 10: scan ports timed in the repair stage, far port buffers beside their gates
===================================================================================

Run T09 left three misses that the layout could mend: shift hold at scan_in[78] and scan_in[75] (-25.1 ps at FF),
because the flow's constraints cut every scan port and no stage repaired those paths; the slew of the 32 clamped
scan outputs (1.155 ns against 0.32 ns), whose clamps stand at the partitions' inner edges and drove up to 400 um
to port buffers at the east edge; and setup at SS on mem_rd_data into the splitter's beat registers (-5.1 ps),
where hold buffers left 33 ps of hold at FF against a margin of 12.

All three are mended in the repair stage on the extracted routes (flow/sre_top/eco.tcl, commit 393762d), and the
stages before it are as in run T08:

- The stage times the scan ports (flow_scan_timed in the functional constraints), with the shift rate's seven
  cycles of 666 ps for setup and hold at the launch edge, so that hold repair pads the scan inputs.
- An output whose gate stands more than 50 um from its pin gets its port buffer beside the gate, and the wires
  of those 64 buffers to their pins are buffered for slew and load with every other net held.
- On each end that misses 5 ps of setup at SS after the repair, one hold buffer comes out where the hold at FF
  keeps the margin and a guard of 3 ps.

A first trial timed the scan ports from placement on. It moved the whole placement: global route missed by
61.0 ps (TNS -3,368 ps) at the memory port's gate enables, against -28.6 ps in run T08, and detailed routing left
one short on M6 that stopped the extraction (RCX-0577). A second trial buffered for slew on the whole top in the
repair stage; it added 719 buffers on 613 nets, two of them on a merger path that then missed by 12.4 ps. Neither
was kept.

::

  eco: 1347 port buffers, 64 of them beside their gates
  [INFO RSZ-0038] Inserted 148 buffers in 56 nets.
  eco: 117 hold buffers taken out on 195 ends under 5 ps of setup slack
  eco: 7055 cells new, resized or moved, 11899 nets routed again
  [INFO DRT-0199]   Number of violations = 0.

===========================  ===============  ===============
Figure (flow, ps)            Run 09           Run 10
===========================  ===============  ===============
6_route WNS, SS              -2.3             -2.3
6_eco WNS, TNS, SS           -6.6, -84.4      -1.3, -1.5
final WNS, TNS, SS           -4.4, -27.4      +0.9, 0
final hold, SS               +38.4            +39.1
final hold, FF               +13.9            +9.2
===========================  ===============  ===============

.. image:: top_10_final.png
   :width: 480
   :alt: final top of run T10

Whole sign-off
--------------

The recorded run (``signoff run signoff/sre_top.toml --record -j 12``) started at 21:58 on this layout, commit
393762d, with the partition's run 16 under build/signoff. These checks passed:

::

  PASS  lock, size, structure, design, bench, equiv, coverage, rtl, placement
  PASS  mutants      3 of 3 items passed, 510 s   (survivors 19, 28, 94, 97 and 110, as in Verification)
  PASS  gatesim      24 of 24 items passed, 527 s
  PASS  lvs          7 of 7 items passed, 1864 s
  PASS  crossings    10 of 10 items passed, 2342 s
  PASS  grid         9 of 9 items passed, 2713 s
  PASS  macros       7 of 7 items passed, 2892 s

Six more checks met every limit and failed only on their rows in signoff/pending, which still said that they
had not been judged, so the run marks each row that no longer covers a miss:

::

  FAIL  power        4 of 5 items passed, 4209 s
          fail pending/*: nothing fails under the pending row sre_top:power: remove the row
  FAIL  drc          3 of 4 items passed, 5230 s
          note: the deck ran on 423 of the die's 2112 windows; --seed draws others
          note: 703586 markers lie in 18 rules that stock blocks break too, and are not judged
  FAIL  parasitics   3 of 4 items passed, 8461 s
  FAIL  electrical   19 of 20 items passed, 8462 s
  FAIL  slack        54 of 55 items passed, 8467 s
  FAIL  corners      14 of 15 items passed, 8467 s

drc found no rule beyond those that stock blocks break, on 12 cores in 87 minutes. The 40 windows of run T09
that seemed to hold GCUT.AUX.1, M4.W.5, V1.M2.EN.2 and other rules were read without the check's own filter,
which keeps only markers that touch the window itself and not its margin.

==========  ==================================  ===================================================
Mode        Worst setup at SS, FF, TT (ps)      Worst hold at SS, FF, TT (ps)
==========  ==================================  ===================================================
func        +1.6, +134.3, +90.9                 +32.0, +6.0, +17.8
snapoff     +1.6, +134.3, +90.9                 +32.0, +6.0, +17.8
shift       +275.9, +438.1, +380.4              +32.0, +6.0, +17.8
==========  ==================================  ===================================================

The worst setup end at SS is u_merge.gen_buffer[0].next_mirror_q[121] from u_merge.occupancy_q[3][1], and the
worst hold end at FF in every mode is u_split.gen_beat[0].data_q[85] from mem_rd_data[85], whose hold buffer the
repair took out. The shift hold at the scan inputs is met, and no slew limit is broken in any mode.

The drop analysis read 0.63% on VDD and 2.02% on VDD_SNAP at the workload's power, against 2.0%. The partitions
read 1.70% to 2.02%, the highest at u_part0 and u_part3 in the outer columns and the lowest at u_part2 and u_part6. VSS had not been analysed when the run was
stopped.

End of the run
--------------

After the timing runs the sign-off audits the constraints of each mode at SS, one mode at a time, for its sdc,
constrained and exceptions checks. On this top, with 3,061 ports, the audit of func took 22 minutes for its
first pass and went on at about 40 ports a minute for its second, so the three modes would have taken about five
hours. The run was stopped at 01:08, 50 minutes into that second pass. routing, clocks, ir on VSS,
levels, goals and record had not reported, so runs/signoff.csv has no row of this run.

Run T12: two VDD_SNAP straps a set on M9
----------------------------------------

M9 carried its nets in sets of six, VDD_SNAP, VSS, VDD, VSS, VDD and VSS, at a pitch of 15.6 um, so a 20 um bump
pad covered one VDD_SNAP strap, and the whole current of a VDD_SNAP bump entered M9 through three feed points on
it. The second VDD strap of each set now carries VDD_SNAP (commit 1df16a8). VDD keeps one strap a set, which still
brings it over the partitions to the lane strips. The change is above the signal layers, and placement, tree and
routing came out as in run T10 (6_route -2.3 ps, final +0.9 ps at SS and +9.1 ps of hold at FF in the flow).

``signoff run signoff/sre_top.toml --only ir`` on that layout (the row of signoff/pending still stood, so the run
marked it):

::

  FAIL  ir           3 of 4 items passed, 1984 s
          fail pending/*: nothing fails under the pending row sre_top:ir: remove the row
          note: static, with ideal supplies: VDD at the 24 points of power.sources; VDD_SNAP at the 264 points
          of power.sources; VSS at the 405 points of power.sources

=========  ============  ============
Net        Run T10       Run T12
=========  ============  ============
VDD        0.63%         0.85%
VDD_SNAP   2.02%         1.64%
VSS        not reached   0.98%
=========  ============  ============

The partitions read 0.83% to 1.64% on VDD_SNAP, the highest again at u_part0. The other checks were not run on
this layout. Its GDS differs from that of run T10 in the M9 straps and in the repair stage's wires, which the
changed extraction moved slightly (flow hold at FF +9.1 ps against +9.2 ps).
