Top run T06: global and detailed routing
========================================

The top of RTL commit cb756fe, with the routed partition views of 12:37, went from the tree stage of run T05
through 5_grt (the library's global route, with setup repair at SS on the routes) and 6_route (the global route
made again, detailed routing on M1 to M7, the antenna check, fill, extraction), then through a timing session at
FF on the same extraction. The routing stages ran on 8 threads (``make route-top TOP_CPUS=8-15
TOP_THREADS=8``), the others on the default 4.

Global route
------------

The first routes were short of tracks on 5,855 gcell edges, and two rounds took that to none:

::

  [INFO GRT-9038] Overflow of the first routes: 11863 tracks on 5855 gcell edges, 5855 edges short of tracks.
  [INFO GRT-9038] Overflow: 20 tracks on 20 gcell edges, 20 edges short of tracks.
  [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
  M4             2237256        486019           21.72%             0 /  0 /  0
  M6             1497001        344403           23.01%             0 /  0 /  0
  Total         14325327       1542578           10.77%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (94.6, 175.6) (96.9, 177.8) um: 118% of what detailed routing can fill; 0.4% of the die is above 100%.

The spine's M4 and M6 are a little over a fifth used, so the spine height that the floorplan took from 60% use
has room to spare. The congestion map was not needed.

Detailed route
--------------

The router started from 10,407 violations and ended with none in 98 s. The antenna check found nothing, since
ASAP7's LEF has no antenna rules. The first routed run had 2,940 um of clock wire written as taper, because the
router draws a double-width rule on M6 and M7 at the least width (run T05); with the rule reduced to double
spacing, 5 um remain.

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-9922] 5 um of the wire of nets with a non-default rule are written as TAPER.
  [INFO ANT-0002] Found 0 net violations.
  Total wire length = 885771 um.

Timing
------

=======================  ========  ==========  =========  ===========  ==========
Stage                    WNS       TNS         Hold       Area         Time (s)
=======================  ========  ==========  =========  ===========  ==========
3_place                  -4.8      -6          -3.2       9,916        157
4_cts                    -102.2    -4,771      +8.0       10,315       166
4_hold (FF)              +55.0     0           +20.0      11,310       20
5_grt                    -65.1     -692        +19.0      11,913       98
6_route                  -62.2     -294        +24.9      11,913       98
6_route at FF            +100.0    0           -1.1                    15
=======================  ========  ==========  =========  ===========  ==========

Slacks are in ps at SS unless marked, the area is the top's own cells in um2 without fill, and 3_place is on
ideal clocks. 4_cts, 4_hold and 5_grt are timed on placement or global-route estimates, the 6_route rows on the
extraction.

The four worst ends are the memory port's handshake inputs into the enables of the top's clock gates. Each gate
is clocked a whole gated tree ahead of the registers that the input budget counts from, and ICGx2 asks 63 ps of
setup:

::

  mem_wr_ready (input 333.0 after 528.1) -> 4 cells -> u_merge.u_skid_gate.u_icg/ENA  969.0
  u_merge.u_skid_gate.u_icg/CLK  324.2 + 666.0, setup 63.4                             -62.2 (VIOLATED)
  mem_wr_ready -> u_merge.u_out_gate.u_icg/ENA                                        -51.1
  mem_rd_valid -> u_split.gen_beat[0].u_beat_gate.u_icg/ENA                           -30.8
  mem_rd_valid -> u_split.gen_beat[1].u_beat_gate.u_icg/ENA                           -30.4
  u_merge.grant1_q[0] -> u_merge.skid_data_q[176]                                     -11.9

The tree cannot start these gates later without making their registers late, so the port inputs need to come off
the gate enables in the RTL. The register paths behind them miss by 12 ps at
most. Hold at FF misses by 1.1 ps at two mem_rd_data inputs (run T05).

Not checked: sign-off's own routing, antenna, DRC, LVS, parasitics, corners and electrical checks, which need
final.def and the GDS that no stage writes yet; the typical corner; the partition views of RTL cb756fe, which
the partition's flow has not written yet. report_check_types lists no slew, capacitance or fanout violator on
the extraction at SS. ``top_06_routed.png`` is the picture of this run's 6_route.def (``make picture-top``).
