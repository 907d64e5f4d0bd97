Top run 15: decap cells in the empty rows
=========================================

The final database of run T12 held 1,687,170 instances, 1,599,139 of them FILLER and FILLERxp5 cells (0.108 and
0.054 um wide) in the top's wide empty rows. The sign-off sizes the memory of each of its sessions from the
database, and with its export of 448 MB it ran one session at a time (run T13). The final stage now fills those
rows with the kit's decap cells first (DECAPx1 to DECAPx10, 0.216 to 1.188 um wide, both flavours), and with
fillers where no decap fits or may stand (flow/sre_top/final.tcl, commit c10ed44). Only the final stage and the
GDS were built again, from the routed and repaired database of run T12 (6_eco), on 4 threads.

Decaps and fillers go into the rows together in one pass, the widest cells first, so that every gap is filled
exactly. A decap is then taken out again where its own M1, grown by 0.031 um, meets a shape to be kept clear, and
a second pass of fillers fills its place. The decap's M1 in the LEF obstruction is the same as in its GDS (two
L-shaped bars between the rails, at least 0.040 um from the cell edge). The shapes kept clear are these:

- The routed M1 wires and patches of every net, and the M1 and V1 boxes of its vias from M1. The router takes M1
  as its lowest layer, so it reaches into the empty rows with short vertical wires and V1 landings. No routed
  shape came within 0.018 um (the M1 spacing of the LEF) of a decap's M1, and 270 decaps had one between 0.018
  and 0.031 um. 0.031 um is the end-of-line keep-out of M1 in the technology LEF, the widest of its M1 rules, and
  the kit's spacing between M1 edges of 24 nm or less.
- Every shape of a clock net, on any layer. With decaps under the clock wires the extracted wire capacitance
  rose by 0.47% (34,909 nets higher, none lower, at most 1.2 fF on a net). The mean clock arrival, to which the
  port delays are referenced, came 2.5 ps later, and setup at SS fell from +0.9 to -1.5 ps on mem_rd_valid into
  u_split.to_receive_q[4]. Keeping decaps off the clock nets' M1 to M3 alone gave -1.4 ps. Off every layer of
  the clock nets, the timing at SS is that of run T12.

The 270 decaps near routed shapes are on the safe side of both rule sets. The router's own rule check, run on a box
0.3 um around each of them and around 30 decaps under clock wires, with every decap left in place, found no
violation. The kit's KLayout deck, run on clips around 41 of the 193 that are not also under a clock wire (each
clip 1.2 um wider and 0.6 um taller than its decap), found no marker with the decap in place beyond those that the
same clip shows with fillers, and every such marker lies on the clip's edge.

::

  [INFO DPL-0001] Placed 211065 filler instances.
  final: 166284 decaps placed, 270 taken out beside routed M1 or V1 and 23377 more under clock wires, 142637 left on 40644.5 um2
  [INFO DPL-0001] Placed 160514 filler instances.
  [INFO RCX-0045] Extract 75665 nets, 1186308 pieces of metal, 796473 ccs

=======================================  ==============================  ==============================
Figure                                   Run T12                         Run T15
=======================================  ==============================  ==============================
instances                                1,687,170                       435,963
decap cells, area                        0                               142,637, 40,645 um2
filler cells                             1,599,139                       205,295
final.odb                                553 MB                          261 MB
sign-off's export of the database        448 MB (run T13)                171 MB
final.def, final.gds                     240 MB, 292 MB                  132 MB, 204 MB
final stage, SS and FF sessions          19 s, 9 s                       21 s, 8 s
GDS merge                                77 s                            44 s
coupling capacitances extracted          799,008                         796,473
setup WNS, TNS at SS                     +0.9 ps, 0                      +0.9 ps, 0
hold at SS                               +39.1 ps                        +39.1 ps
setup, hold at FF                        +131.9 ps, +9.1 ps              +131.9 ps, +9.2 ps
=======================================  ==============================  ==============================

Decaps cover 88% of the filled area. The 23,647 decaps taken out left 4,681 um2 of holes, which 160,514 fillers of
one and two sites fill, so fillers are still 47% of the instances. The worst setup path at SS is the same in both
runs. Hold at FF is 0.1 ps higher, the only timing figure that moved, and the signal nets keep decap M1 under them.

Sign-off
--------

``signoff run signoff/sre_top.toml --only routing,lvs,drc,placement,grid -j 8`` started at 05:41 on this layout,
with the whole recorded run T13 of the old layout still going. It was stopped between 05:47 and 05:50, before it
reported anything but placement, because the whole recorded run T16 of this layout started then and judges the same
checks.

::

  PASS  placement    4 of 4 items passed, 65 s

By then the sign-off had exported the database in 19 s (44 s in run T13), and it ran up to three sessions at once
where run T13 ran one at a time:

==================================  ==================  ==================
Session (start, end)                Run T13             Run T15
==================================  ==================  ==================
placement survey                    03:06:52, 03:08:09  05:41:40, 05:41:58
placement legality                  03:21:55, 03:22:10  05:42:03, 05:42:11
grid, VDD                           03:22:37, 03:25:06  05:42:02, 05:43:39
grid, VDD_SNAP                      03:22:12, 03:22:35  05:44:10, 05:44:31
grid, VSS                           03:41:01, 03:45:56  05:44:32, 05:47:30
routing, first strip                03:38:11, 03:39:33  05:42:53, 05:43:38
routing, second strip               03:46:15, 03:47:56  05:44:10, 05:45:26
routing, third strip                04:35:44, 04:36:59  05:45:29, 05:46:41
==================================  ==================  ==================

The third strip reported 44 markers of the router's rule check (28 end-of-line keep-out, 9 corner spacing, 6 metal
spacing, 1 end-of-line spacing) on M2 and M3. They lie along four straight lines (x at 167.94, 201.96 and 205.94
um, y at 205.94 um), as markers at tile edges do, and none of them has a fill or decap cell among its sources. Run
T13 saw markers at tile edges as well, and its record gives no count for each strip to compare with. routing, grid,
lvs and drc were not judged on this layout by this run. drc and lvs had not started.

.. image:: top_15_final.png
   :width: 480
   :alt: final top of run T15, with decap cells in the empty rows
