Partition run 11: clock tree and global route
=============================================

This run took the partition RTL of commit e191afe (36,830 cells, 8,728 registers, 4,420 of the cells LVT and
none SLVT, 63.5% at the floorplan) through the new stages 4_cts and 5_grt, on top of the placement, at the slow corner with 5% OCV and the uncertainties in.

The first tree, built with RVT buffers, had 287 to 297 ps of insertion delay against the partition's budget
of 240 ps. With LVT buffers (BUFx4, BUFx8 and BUFx12f, a BUFx16f root) and clock wires estimated on M5 it came
to 208 to 218 ps with 214 buffers and five levels; larger clusters (32 and 40 sinks) gained nothing.

The SRAM clock pins are taken off the clock net before the tree is built and hung on it afterwards, each
behind a buffer of its own. Hung straight on leaf nets, they stood 32 to 40 ps ahead when connected, but their
25 fF slowed those nets, so after repair they were only 7 to 23 ps ahead and the registers spread over 51 ps.
Behind a BUFx4 on the nearest nets whose loads arrive 40 to 90 ps early they came out 6 ps late, because a
buffer (40 ps at this corner) and the wire to the macro cost more than the gap between two tree levels. The
flow now puts a BUFx12f next to the nearest load of each tree net that arrives 40 to 130 ps early, tries up to
16 such nets with the buffer and its wires in place, and keeps the first that clocks the SRAM 30 to 50 ps ahead
of the registers' mean, else the nearest miss:

::

  registers 8728
  latency_min_ps 206.0
  latency_max_ps 220.4
  latency_mean_ps 214.0
  spread_ps 14.4
  early_ps u_ckpt.u_bank_a_hi.u_ram/clk 34.6
  early_ps u_ckpt.u_bank_a_lo.u_ram/clk 34.4
  early_ps u_ckpt.u_bank_b_hi.u_ram/clk 36.7
  early_ps u_ckpt.u_bank_b_lo.u_ram/clk 38.0
  early_ps u_fifo.u_ram_hi.u_ram/clk 35.8
  early_ps u_fifo.u_ram_lo.u_ram/clk 44.5

The latencies are rising-edge arrivals at the clock pins, midway between early and late, from placement
estimates. The timer puts the registers 43.6 ps apart over all ways and edges with the derates in, against the
partition's skew budget of 40 ps; the tree's own skew is 7.4 ps.

===============  ==========  ==========  =========  ===========  ===================================
Stage            WNS (ps)    TNS (ps)    Hold (ps)  Area (um2)   Repair
===============  ==========  ==========  =========  ===========  ===================================
3_place          +35.2       0           +1.4 (1)   10,547       none after this stage
4_cts            +19.5       0           +7.3       10,643       319 buffers, 5,415 resized, 544 hold
5_grt            +12.2       0           +0.1       10,643       none
===============  ==========  ==========  =========  ===========  ===================================

(1) On ideal clocks, so it means nothing.

Hold was repaired with a margin of 5 ps at 283 endpoints, with 544 hold buffers. The global route ran on M2 to M5 in 6 s; its first routes were 6,409 tracks short on 943
gcell edges, the last round reported 3, and its final report shows no overflow:

::

  Total          2077676        471952           22.72%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (71.8, 61.6) (74.1, 63.8) um: 107% of what detailed routing can fill; 0.2% of
  the die is above 100%.
  [INFO GRT-0018] Total wirelength: 361627 um

With global-route parasitics the worst setup slack is +12.2 ps and the worst hold slack +0.1 ps. The fast
corner, hold at the fast corner, detailed routing, extraction and DRC were not run, and hold was not repaired
again after the global route. The floorplan check passed on 3_place.def and 5_grt.def (2,361 items each).

``part_11_placed.png`` is the picture of this run's 5_grt.def (cells, SRAMs and pins), drawn by
``scripts/picture.tcl``.
