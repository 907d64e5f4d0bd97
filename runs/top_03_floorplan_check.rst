Top run T03: floorplan check on a good and a bad placement
==========================================================

``scripts/check_top_floorplan.py`` holds a top DEF to the targets of ``flow/sre_top/settings.tcl``: the die, the
eight partitions at their places and orientations, channels of at most 12 um, every pin on the side of its
interface (lane pins on M5 or M7 over their own partition's outer edge, clk and mem_ pins on the east edge within
the spine, the other control and test pins on the east edge beside it, supplies on M9), the eight lane strip
fences with their cells inside, signal layers up to M7, the spine's utilization and at most 1% of the cells in
the channels and margins. ``make floorplan-check-top`` runs it on both stages.

On the placement of run T02 (commit 7b4e5aa) it passes:

::

  check_top_floorplan: build/sre_top/trial5/3_place.def, 40218 cells, spine utilization 0.166, 79 cells in channels and margins: PASS

A copy of that DEF with u_part5 unmirrored and mem_wr_data[7] moved to the north edge fails, with exit code 1:

::

  FAIL u_part5 at (124.848, 8.100) N, planned (124.848, 8.100) FS
  FAIL pin mem_wr_data[7] at (200.000, 405.000) on M6, not on the east edge within the spine
  check_top_floorplan: build/sre_top/check_bad/3_place_bad.def, 40218 cells, spine utilization 0.166, 79 cells in channels and margins: FAIL

The placement on the partition's early abstract (commit 69ba975, 43,708 cells) passes too, with a spine
utilization of 0.174 and 70 repair buffers in the channels. Not checked by the script: scan chains, which the
top does not stitch yet, and routed layers, since no run is routed.
