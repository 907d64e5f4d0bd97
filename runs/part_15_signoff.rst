Partition run 15: denser grid, timing repair on the routes and a GDS without dates
==================================================================================

Run 14 passed every sign-off check but the static drop, which read 0.63% on VDD_SNAP and 0.62% on VSS
against 0.4%, and it kept only +0.1 ps of hold at FF. Run 15 takes the flow of a031efc over the netlist of
cb756fe (the partition RTL of f723cdc synthesizes to the same netlist) from the floorplan to the views.

Static drop
-----------

The drop map of run 14 put the worst point on one VDD_SNAP rail at y = 129.87 um, where the SRAM clock buffers
of u_ckpt.u_bank_a_lo and u_ckpt.u_bank_a_hi and the tree buffer clkbuf_2_1_0_clk stand within 2 um and draw
89 uW together. The current maps show how it reaches them:

::

  M2,51.9300,129.8700,M3,51.9520,129.8700,6.975e-05     stack under the M5 strap at x = 51.95 um, 70 uA
  M2,46.5300,129.8700,M3,46.5520,129.8700,5.766e-05     stack under the M5 strap at x = 46.55 um, 58 uA
  M5,46.5520,127.1700,M6,46.5520,127.2570,1.343e-04     largest M5 to M6 current near the spot

The cells draw their current only along the 0.018 um rails, M1 and M2 together about 28 ohm per um, from the
M2 to M5 stacks of the straps on either side, 1.7 um and 3.7 um away (about 20 ohm a stack of 3, 2 and 2 cuts).
About two thirds of the 4.4 mV fell in the rails and one third in the stacks. The straps on M5 and M6 carried
little of it, so the remedy is shorter rails between stacks, that is denser M5 straps.

The grid variants were tried in a scratch OpenROAD session on the routed layout of run 14: the grid was taken
up and built again with other settings, and analyze_power_grid ran with that run's instance powers and the
kit's resistances. With the old grid it read 0.63% and 0.62%, as sign-off did.

======================  ================  ================  ====================
M5 pitch, M6 pitch      VDD_SNAP          VSS               M5 tracks blocked
======================  ================  ================  ====================
5.4 um, 5.4 um          0.63%             0.62%             6%
2.7 um, 5.4 um          0.35%             0.35%             12%
2.7 um, 2.7 um          0.30%             0.30%             12%
2.16 um, 5.4 um         0.28%             0.29%             14%
2.16 um, 2.7 um         0.24%             0.25%             14%
1.8 um, 2.7 um          0.21%             0.21%             17%
======================  ================  ================  ====================

Wider M5 straps (0.216 um at 2.7 um) read 0.21% and 0.23% but block 19% of the tracks. The M5 pitch is now
2.16 um (45 tracks) with the first pair 2.318 um from the core's edge, which keeps every pair at least 0.66 um
from the SRAM pin edges, and the M6 pitch 2.7 um. The floorplan check passed (2,343 and 2,361 items). The top
builds its own grid and does not call ``block_power_grid``, and the partition's LEF now has an M6 supply pin
every 2.7 um.

The sign-off's drop on the rebuilt partition (``--only ir``):

::

  Worstcase IR drop: 1.91e-03 V
  Percentage drop  : 0.27 %                                   VDD_SNAP
  Worstcase IR drop: 1.20e-03 V
  Percentage drop  : 0.17 %                                   VSS
  u_ckpt.u_bank_a_hi.u_ram_clock_buffer,VDD,M1,50.9760,130.4100,0.698088

The worst point is again an SRAM clock buffer beside a tree buffer, now 1.9 mV down.

Hold and the port budgets
-------------------------

On the layout of run 14 the flow's own timing on extracted parasitics read +8.4 ps of FF hold and sign-off
+0.1 ps, on the same path (scan_in[7] into u_fifo.in_data_q[110]). The capture side agreed to 0.2 ps. The
launch side did not: the input delay counts from the register nearest the registers' mean clock arrival, and
the flow's register arrived at 118.3 ps, sign-off's at 110.4 ps. The constraints pick that register when they
are read, and each stage reads them when it opens its database, before any parasitics. Reading them again
after the SPEF moved the flow to +0.2 ps on that layout. Every stage that extracts now does so, and reads the
SPEF into each corner by name.

A new stage, 6_eco, repairs setup and then hold on the extracted routes at both corners, locks every unchanged
cell while the new ones are legalized, and routes again only the nets of new, resized or moved cells. On the
layout of run 14 it took FF hold from +0.2 ps to +10.4 ps with 317 buffers, in 28 s, with no router violation.

The first build of run 15 kept the hold margin of 16 ps in the earlier stages. It left +15.1 ps of FF hold after
the detailed route, and -1.0 ps of setup at SS, on lane inputs (rb_rdata[94] and others) that carried four hold
buffers each (164 ps at SS). The setup repair of 6_eco took that only to 0.0 ps. With a margin of 10 ps at
every stage, the second build read:

=======================  ==========  ==========  ===========  =================================================
Stage                    Setup SS    TNS         Hold FF      Notes
=======================  ==========  ==========  ===========  =================================================
3_place (ideal)          +25.0       0           +1.2         23 s
4_cts                    +3.7        0           +10.0        539 hold buffers, 48 s
4_hold                   +1.4        0           +10.1        620 hold buffers at 479 ends, 7 s
5_grt (routes)           +11.3       0           +10.0        no overflow in the final report, 103% at the
                                                              tightest spot, 210 s
6_route (extracted)      +9.7        0           +8.7         0 router violations, 31 s
6_eco (extracted)        +9.5        0           +10.9        308 hold buffers, 43 resized, 700 nets routed
                                                              again, 0 router violations, 25 s
final (extracted)        +9.5        0           +10.9        10,730 um2, 66%
=======================  ==========  ==========  ===========  =================================================

All six SRAM clocks stayed 34.8 to 42.7 ps ahead of the registers' mean after 6_eco, and the registers' clock
latency was 187.3 to 210.0 ps.

GDS and views
-------------

``final.gds`` is now written a second time by ``scripts/gds_without_dates.py``, with zero dates. Two merges of
the final.def of run 14 gave different sha256 before the rewrite and the same one after it, and KLayout's
layout comparison found the rewritten file equal to the merged one. The GDS of run 15, made twice by ``make
gds-part``, was byte-identical both times:

::

  834c37e1c8fdb589d63b16f28a3b55e460fd3c90a5236381a18b4266eabfaa6e  build/sre_part/final.gds

The views were written one corner a session from ``final.odb``, with the constraints read without drivers
after the SPEF. The clock-to-output of sp_out_data[0] at the smallest load is 279 ps in the SS view, 203 ps in
the TT view and 160 ps in the FF view.

Sign-off
--------

Before the whole run, ``--only ir`` and ``--only slack,electrical,clocks,routing`` judged the layout (build
folders of their own). The whole run, recorded, then took 53 min 38 s on 4 CPUs, with at most
8.7 GB in its own process:

::

  PASS  ir           2 of 2 items passed, 2421 s
  PASS  slack        36 of 36 items passed, 2061 s
  PASS  drc          3 of 3 items passed, 3023 s
  PASS  equiv        6 of 6 items passed, 1108 s
  FAIL  rtl          5 of 6 items passed, 3043 s
          fail registers: 1944 of 8805 registers' next states differ from the RTL: u_encoder.entries[0][100],
          u_encoder.entries[0][101], u_encoder.entries[0][102], u_encoder.entries[0][103],
          u_encoder.entries[0][104] and 1939 more
          note: 4 registers of the RTL have no partner: u_encoder.coded_low_count[15],
          u_encoder.coded_low_count[11], u_encoder.coded_low_count[7], u_encoder.coded_low_count[3]
          note: 4 registers of the final netlist have no partner: u_encoder.coded_low_count[0][3],
          u_encoder.coded_low_count[1][3], u_encoder.coded_low_count[2][3], u_encoder.coded_low_count[3][3]
  figures: ... power_mw=47.063 period_ns=0.666 setup_slack_ns=0.010052 hold_slack_ns=0.010305 ...
  SIGNOFF FAIL sre_part (not signed off): 26 passed; failed: rtl; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

Every check that reads the layout passed, and the static drop no longer has a pending row. Setup was +10.1 ps
at SS and hold +10.3 ps at FF (rst_n into reset_fifo), against +9.5 ps and +10.9 ps in the flow's own figures.
Clock skew was 22.6 ps and the registers' mean latency 196.0 ps at SS. The run wrote the partition's row of
``runs/signoff.csv``.

The rtl check failed although the synthesized netlist is the one that passed it in run 14. The four registers
that it could not pair are the equal copies of bit 3 of coded_low_count, which keep their names and pins through
every stage. The same check passed on 3_place.def and failed on 4_cts.def, 5_grt.def and 6_route.def, so the
change came with the setup repair after the tree, whose logic rebuild put 483 remap cells into the netlist,
some in the cones of these registers (remap5386, a NAND2 in place of an inverter and an AND2 before
u_encoder.coded_low_count[0][3]/D, and remap5337 and remap5338). The one traced by hand is equal to what it
replaced. Sign-off's equiv proves the final netlist equal to the synthesized one, and an equivalence run of
6_eco.v against the RTL is recorded in run 16.

==================================  ==============  ==============
Figure                              Run 14          Run 15
==================================  ==============  ==============
netlist                             cb756fe         cb756fe
M5, M6 strap pitch                  5.4, 5.4 um     2.16, 2.7 um
static drop VDD_SNAP                0.63%           0.27%
static drop VSS                     0.62%           0.17%
setup, sign-off                     +25.5 ps        +10.1 ps
hold, sign-off                      +0.1 ps (FF)    +10.3 ps (FF)
setup SS, flow (extracted)          +19.3 ps        +9.5 ps
hold FF, flow (extracted)           +8.4 ps (1)     +10.9 ps
router violations                   0               0
power                               47.11 mW        47.06 mW
wire length                         274,835 um      278,910 um
SRAM clocks ahead (ps)              31.4 to 42.0    34.8 to 42.7
GDS, two merges                     differ          identical
sign-off verdict                    OPEN (ir)       FAIL (rtl)
==================================  ==============  ==============

(1) With the port budgets counted from a register chosen before extraction; +0.2 ps when counted as at sign-off.

Setup has 15 ps less than in run 14. The worst setup paths are lane inputs (rb_rdata[85] and its neighbours)
into their first flops, through four hold buffers that the fast corner needs (151 ps at SS). Their budget counts
from u_encoder.entries[8][158], clocked at 213.7 ps at SS, while the capture flop is clocked at 185.7 ps (851.7
less the period), so 28 ps of the window go to the tree. Not done: the top's flat timing with these views.
