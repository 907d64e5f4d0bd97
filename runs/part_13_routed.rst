Partition run 13: detailed routing
==================================

The first detailed route of the partition stopped before it began:

::

  [ERROR DRT-0073] No access point for u_ckpt.u_bank_b_lo.u_ram/rd_out[0] (fakeram_256x64). 834 pins have
  none ... 834 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal
  shuts them in.

The floorplan had put the SRAMs on the row grid with ``place_macro -exact``, which left their M4 pins between
tracks. Each SRAM's y is now lowered, by less than one M4 pitch, until its pins lie on M4 tracks
(``track_aligned_y``). The second attempt routed, then stopped at fill (DPL-0050, no filler for the LVT
implant rows), so the fill list now holds the fillers of both flavours. The third run, on RTL e191afe, went
through every stage:

======================  ==========  ==========  =========  =====================================================
Stage                   Setup (ps)  TNS (ps)    Hold (ps)  Notes
======================  ==========  ==========  =========  =====================================================
3_place (SS, ideal)     +28.8       0           +1.0       26 s
4_cts (SS)              +21.1       0           +6.9       277 buffers, 532 hold buffers, 31 s
4_hold (FF)             +102.6      0           +5.3       630 hold buffers at 345 endpoints, 7 s
5_grt (SS, routes)      +9.2        0           +11.2      no overflow in the final report, 111% at the tightest
                                                           spot, 364,964 um of global route, 15 s
6_route (SS)            +8.4        0           +11.3      0 router violations, 19 s
======================  ==========  ==========  =========  =====================================================

::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 276826 um.
  Total wire length on LAYER M2 = 49551 um.
  Total wire length on LAYER M3 = 89488 um.
  Total wire length on LAYER M4 = 72645 um.
  Total wire length on LAYER M5 = 65140 um.
  Total wire length on LAYER M6 = 0 um.
  [INFO DPL-0001] Placed 167307 filler instances.

The slack of 6_route is still on global-route parasitics, since extraction was not run. No signal wire lies
above M5. Timed again at the fast corner on placement estimates, 6_route misses hold at five lane input
registers (u_lane.rdata_q) by up to 9.0 ps, 224 ps in total: the setup repair on the global routes undoes part
of what 4_hold did at those inputs, whose budget keeps only 10 ps outside. FF setup is +102.6 ps. The floorplan check passed on 6_route.def once fill was left out of its utilization (65.6%; with
fill it read 94.4% and failed).

The tree in this placement put the registers at 197.8 to 220.5 ps (mean 207.8 ps, spread 22.7 ps), inside
the budget of 240 ps. The SRAM clock pins stood 27.0 to 51.3 ps ahead when they were hung, but the setup and
hold repair that follows moved them to 25.2, 26.9, 37.0, 40.3, 39.1 and 63.8 ps ahead (u_ckpt bank A low and
high, bank B high and low, FIFO high and low). Three of the six miss the window of 30 to 50 ps, so the lead of
the SRAM clocks is still open: hanging them after the repair, or repairing around them, is the next step.
Hold at the SRAM inputs is met at both corners all the same, with the hold buffers.

The sign-off checks that read a layout were run on 6_route.def with ``-D layout=6_route --only
routing,placement,macros,grid,antenna``. Every item passed but the pending rows, which stand for the missing
final layout: routing (the router's checker afresh, opens, shorts, wires inside the die) in 278 s, placement,
macros, grid, and antenna, for which the kit has no rules. signoff noted that nets with a non-default rule were
held to the LEF's spacing.

Not run: extraction, timing on extracted parasitics, the fast corner after the route, power, drop, the GDS,
DRC and LVS.
