Top run T01: early static drop on the grid alone
================================================

The top's floorplan and grid were built from the synthesized top (partitions as black boxes) and a stand-in
abstract with the partition's outline, pin edges and M6 supply straps, then analysed with ``make ir-early-top``.
Each partition was set to 56 mW and the top's own power was spread over the taps of its rows,
80% in the spine, 15% in the lane strips and 5% in the channels and margins. The bumps of each net were the only
sources, each fed over its whole 20 um pad. The powers are 1.25 times the estimate of a full-rate 4:1 snapshot,
derived in the top floorplan document.

The first grid ended at M6 in the top's rows and had straps of one partition's net over each partition. The
partitions' VDD_SNAP grids were then eight separate nets, and the connectivity check failed (PSM-0069). M8 and
M9 now carry VDD_SNAP, VSS, VDD and VSS over the whole die, which joins them and brings VDD to the lane strips.

The next run spread the top's power evenly over every tap and read 4.04% on VDD. The worst pins were in the outermost
row of each lane strip, whose rail lies on the die edge and has no via from the M5 straps:

::

  lane_north   344 pins  worst 4.04% at (74.9, 364.8)
  lane_south   344 pins  worst 4.03% at (50.0, 0.3)

The rows now stop two rows short of the die edge, and VDD fell to 1.34%. With the top's power raised from the first
guess of 30 mW to the 46 mW of the first synthesized netlist (49,271 cells), VDD read 2.06% with 5 VDD bumps in the
spine row. Seven of the nine spine bumps are now VDD, since VSS bumps stand 50 um away over the partitions.

The partition then grew to 104.328 x 154.44 um, and the die to 473.148 x 405.0 um. With the same grid VDD_SNAP read
2.01%, with its worst point at the centre of u_part2. M7 over the partitions now has half the pitch (2.7 um), and
the top's power is 43 mW, from the synthesis of commit 7b4e5aa (35,789 cells, 12,635 registers):

::

  Net              : VDD_SNAP
  Total power      : 4.48e-01 W
  Worstcase voltage: 6.88e-01 V
  Worstcase IR drop: 1.20e-02 V
  Percentage drop  : 1.72 %

==========================================  =========  =========  =========
Partition height, grid, top power           VDD        VDD_SNAP   VSS
==========================================  =========  =========  =========
134.46, rows to the die edge, 30 mW         4.04%      1.50%      1.43%
134.46, rows inset, 30 mW                   1.34%      1.37%      1.38%
134.46, 46 mW, 5 VDD bumps                  2.06%      1.51%      1.64%
134.46, 46 mW, 7 VDD bumps                  1.91%      1.51%      1.64%
154.44, 46 mW, M7 at 5.4 over partitions    1.95%      2.01%      1.92%
154.44, 43 mW, M7 at 2.7 over partitions    1.82%      1.72%      1.75%
167.13, 50 mW, 81 bumps                     2.17%      1.00%      1.46%
167.13, 50 mW, two VDD straps in six on M9  1.92%      1.21%      1.46%
==========================================  =========  =========  =========

The partition then grew again, to 104.328 x 167.13 um, and the die to 473.148 x 430.38 um, with 81 bumps (36
VDD_SNAP, 38 VSS, 7 VDD). The top synthesized from commit 39c2750 has 38,746 cells and 14,737 registers, which puts
its power at 50 mW. VDD then read 2.17%, worst in the south lane strip beside the channel between u_part4 and
u_part5, while VDD_SNAP had room at 1.00%. M9 now carries two VDD straps in each set of six (pitch 15.6 um) in
place of one in four:

::

  Net              : VDD
  Total power      : 5.00e-02 W
  Worstcase IR drop: 1.34e-02 V
  Percentage drop  : 1.92 %

All drops are at 1.25 times the estimated power, so the last row meets the top's 2.0% share with the 1.25 as
margin (1.53%, 0.97% and 1.17% at the estimate itself). The worst VDD pins are in the lane strips beside the
channels, and the worst VDD_SNAP is at u_part0.

The 154.44 um grid was run again on the partition's early abstract (written from its placement, with its M6 supply
pins) and the top synthesized from commit 69ba975, and read the same 1.82%, 1.72% and 1.75%. The last two rows
are on that abstract.

Not checked: placed cells in place of taps, and the partition's own drop. The analysis reports one voltage for each partition, so the drop across a
partition's pins is not seen here. The powers are estimates from a placed partition of 21,061 cells and from the
specification's 3 mW for each SRAM.
