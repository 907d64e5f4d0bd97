Partition run 09: the first placement with every unit written
=============================================================

This run placed the partition RTL of commit 2a51f43, the first in which every unit is written (the CRC came
in e5912e4). It ran in a clean clone of commit cfc6ac3, so the figures belong to committed files only.

::

  Note: [FLOW-040] 33270 cells, 8188 of them registers, area 9171.7; the clock of 666 ps is missed by 47 ps,
  by an estimate of the layout (wires, clock tree, buffers at the ports)

  stage 3_place
  wns_ps 30.8
  tns_ps 0.0
  hold_wns_ps 3.1
  Design area 10113 um^2 67% utilization.

=====================================  ==================  ====================
Figure                                 Run 09              Plan or limit
=====================================  ==================  ====================
cells after synthesis                  33,270              35,000 (limit 70,000)
registers                              8,188               none
LVT cells                              4,136 (12.4%)       none
SLVT cells                             0                   at most 25%
cell area without SRAMs                5,043 um2           none
utilization at the floorplan           66.0%               63%
utilization placed                     67.4%               none
flops in each of the 8 chains           1,023 to 1,024      about 1,000
placed WNS, TNS (SS, ideal clocks)     +30.8 ps, 0         -33 ps at worst
stage times                            8, 2 and 15 s       none
=====================================  ==================  ====================

Before the setup repair of placement, 818 endpoints missed the clock, the worst by 147.9 ps:

===========================  =================  =========
Endpoint register            Worst slack (ps)   Endpoints
===========================  =================  =========
u_unpacker.tok_bytes         -147.9             128
u_encoder.grp_bytes          -147.3             169
u_packer.rot_bytes           -71.0              265
u_decoder.expand_bytes       -43.4              95
u_lane.queue_word            -37.7              135
u_encoder.entries            -26.2              420
===========================  =================  =========

The unpacker's worst path starts at read_byte[3], which fans out through three buffer levels (280 ps) to some
400 selects and then passes seven gates (OA332, OA21, three AO32, AND2, AO331). The repair met every endpoint
by resizing 16,595 cells (12,250 of them to another flavour) and adding 887 buffers. The paths went to the
owners of the units.

The early sign-off passed its five checks (PARTIAL). The checks that need no routing, run with
``-D layout=3_place``, passed every item but the pending rows that stand for the missing final layout; rtl noted
that 41 of 25,313 compare points (CRC state bits) rest on 20,000 random cycles instead of a proof. The floorplan
check passed on both DEF files. The views for the top took 4, 5 and 5 s.

A trial global route on M2 to M5, outside the flow, ended with no congestion in its final report. Its tightest
spot, 114% of what detailed routing can fill, lies at the clk pin in the middle of the south edge, where the
clock net of 8,194 pins, without its tree, was routed as a signal, and 0.9% of the die was above 100%. With the global
routes as parasitics the worst setup slack was -2.9 ps, on ideal clocks. Detailed routing, the tree and hold
were not run.
