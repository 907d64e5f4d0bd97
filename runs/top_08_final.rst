Top run 08: hold ECO, final stage, GDS and the memory-port gates closed
=======================================================================

The top now runs from synthesis to a final database and a GDS: ``make eco-top`` repairs setup and hold on the
extracted routes, ``make final-top`` fills the rows and joins the supplies, and ``make gds-top`` merges the
layout with the cells and the partition's GDS. The RTL is that of run T07 (top RTL of 23016e1, unchanged at
82eba08), and the partition's views and GDS are those of 16:33 (flow of a031efc, GDS sha256 834c37e1...).

Hold on the extracted routes
----------------------------

Run T07 missed hold at FF by 9.3 ps at the splitter's data inputs (mem_rd_data into u_split.gen_beat[1].data_q),
because the detailed route and the extraction take hold from what the global route stage had repaired. The new
stage 6_eco reads the extraction of 6_route into both corners, reads the constraints again so that the port
budgets count from the register that sign-off picks, and repairs setup and then hold to a margin of 12 ps inside
an incremental global route. Cells that kept their master are locked while the new ones are legalized, and only
the nets of new, resized or moved cells are routed again. On the T07 layout:

::

  Found 597 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% |  -9.857 | -339.937 | u_split.gen_beat\[1\].data_q\[87\]$_DFF_P_/D
  final |    2154 |    5561 |            0 |    +0.3% |  12.129 |   0.000 | u_split.to_receive_q\[9\]$_SDFFE_PP0P_/D
  eco: 7409 cells new, resized or moved, 13043 nets routed again
  [INFO DRT-0199]   Number of violations = 0.

The stage took 1 min 52 s. FF hold went from -9.9 to +12.1 ps in the flow's own extraction, and sign-off's timing
of the same layout read +15.3 ps at FF (func, u_iso2.open_q[2] to rb_wdata[320]).

Names in the final netlist
--------------------------

The first sign-off trial could not read the final netlist for rtl, equiv, structure, crossings and gatesim:

::

  ERROR: Cannot add cell `\clock_gates_0' because a signal with the same name was already created

Every buffer of the trunk and the H-tree had the name of its output net, which a Verilog netlist does not allow
(106 of them). The buffers now take a ``_buffer`` suffix. The rebuilt final.v has no name that is both a net and
a cell, and structure passes on it.

Partition outputs and clamps
----------------------------

In the routed top of run T07, 196 partition outputs reached a cell other than their clamp: placement had merged
clamps with the OR gate of the lane's last shift (AO21), and repair had put buffers between partition and clamp.
The floorplan stage now marks each net driven by a partition output (2,456 of them) and each cell on it as
dont_touch. The clamp check (``scripts/own_checks.py clamps``) passes on 6_eco.v of this run, with 306 clamped
outputs in each partition and sp_key unloaded.

Memory-port clock gates
-----------------------

The worst ends of run T07 were mem_wr_ready and mem_rd_valid into the enables of the merger's and splitter's
clock gates. Sign-off's timing of the T07 layout showed the cause: the gate is clocked 185 ps before the register
that the input budget counts from, and ICGx2 of the RVT flavour asks 61 ps of setup.

::

  u_merge.gen_buffer[6].gen_entry[5].word_q[117]/CLK (reference)      0.3884
  mem_wr_ready -> rebuffer38 -> rebuffer13445 -> remap13592 -> ENA    0.8242 arrival
  u_merge.u_out_gate.u_icg/CLK                                        0.8696
  library setup time                                                 -0.0611
  slack (func, SS)                                                   -0.0356

Two changes close it without a change of RTL. Every clock gate takes the LVT ICGx2, whose enable setup is 47 ps
against 63 ps at SS with the same input slew. And placement sees the 70 gates of u_merge and u_split clocked
170 ps early (``set_clock_latency`` on their CLK pins, at placement only), so that the enable cones are placed
and sized for the time they have once the tree is built. The routed top went from -48.3 ps to -2.3 ps at SS, and
the mem_wr_ready path into u_out_gate now has +4.1 ps. The latency also reaches the registers behind those gates
at placement, so placement times their own paths 170 ps early as well (placed hold -112.6 ps, from
u_merge.out_data_q into the splitter). That holds only until the tree is built, and no hold is repaired before it.

scan_en in the flow
-------------------

The flow leaves scan_en and test_mode free, and they had no input delay, so 14,769 endpoints were untimed in
the flow. Both now get 40% of the period with a multicycle of seven clk cycles, as in the partition, and the
same bound into the pclk registers. In a first run the pclk registers kept the crossing's bound of 600 ps, which
counts from the registers' mean arrival, and missed by 429 ps after the tree.

Port buffers
------------

The outputs that a clamp drives (rb_wdata, rb_shift and rb_load, 1,216 ports) and the asynchronous inputs rst_n,
prst_n and pwr_snap_good reach a gate or a flop with no buffer, and repair adds none, since the clamps are
dont_touch and the inputs need no repair. A second run gave each of them a BUFx4 of its own at the floorplan.
The buffers moved the placement, and the routed top missed by 25.5 ps at SS (mem_wr_ready into u_out_gate), with
hold at SS -11.2 ps (frz_ack into u_freeze.ack_q), against -2.3 and +7.0 ps without them. The run was stopped
after the route, the change was not kept, and the first run's layout was restored for sign-off. The port
buffers stay an open item, and run to run the placement moves these ends by some 25 ps.

Sign-off trial
--------------

A first sign-off trial ran every check but drc on the T07 layout after this ECO and final stage, in a scratch
folder. It was stopped after 82 min, in the power check, to free the heavy-run lock. The sign-off process held
at most 18.9 GB, and the machine 35.7 GB with other runs. Bench (400 s), coverage, mutants (1,219 s), size,
design, placement and lvs (3,430 s) passed apart from their stale pending rows, and gatesim failed on a partition
assertion that fired before the first reset (since fixed in the partition RTL). The timing runs took about
8.5 min for each mode and corner, one at a time. They read the flow's figures closely, with setup 14 ps better:

========  =========================  ==========================================================
Corner    Worst (func)               End
========  =========================  ==========================================================
SS setup  -35.6 ps                   mem_wr_ready into u_merge.u_out_gate.u_icg (flow: -49.3 ps)
SS hold   +42.7 ps                   u_iso2.open_q[1] to rb_wdata[310]
TT hold   +25.4 ps                   u_iso2.open_q[1] to rb_wdata[312]
FF hold   +15.3 ps                   u_iso2.open_q[2] to rb_wdata[320] (flow: +12.8 ps)
========  =========================  ==========================================================

On the layout of this run, partial sign-off runs (``--only``, checks that need no timing) passed rtl, equiv,
structure, crossings, gatesim (24 of 25 items, the last one the stale pending row), placement and antenna.

Results
-------

=======================  ===============  ===============
Figure                   Run 07, 23016e1  Run 08, 23016e1
=======================  ===============  ===============
synthesis cells          42,285           43,209
3_place WNS (1)          -16.9            -52.2
4_cts WNS                -86.8            -37.6
5_grt WNS                -76.2            -28.6
6_route WNS, SS          -48.3            -2.3
6_route TNS, SS          -197             -2.6
6_route hold, FF         -9.3             -11.2
6_eco WNS, SS            none             -3.5
6_eco hold, FF           none             +10.9
final WNS, TNS, SS       none             -1.4, -3.1
final hold, SS           none             +34.3
final hold, FF           none             +11.7
router violations        0                0
spread of all registers  89 (SS)          53.5 (SS), 43.1 (FF)
top area (um2)           11,913 (2)       11,977
=======================  ===============  ===============

Slacks are in ps from the flow's own timing, on extraction from 6_route on. (1) On ideal clocks, and in run 08
with the merger's and splitter's gates 170 ps early, so the two figures are not alike. (2) Run T06's figure; run
T07 recorded none. The hold ECO put in 3,984 hold buffers and resized 1,472 cells, and routed 8,532 nets again
without a violation. The stage times were 20 s (synthesis), 84 s (placement), 186 s (tree), 71 s (route),
150 s (ECO), 35 s (final) and 100 s (GDS).

The final stage stops if a supply pin is left on no net. On a copy of 6_eco.odb with u_part0's VDD_SNAP pin
disconnected and the instance renamed out of the partitions' supply rule, it stopped as it must:

::

  Error: final.tcl, 28 1 supply pins on no net, first u_lane_part0/VDD_SNAP

Not checked here: the whole sign-off of this layout, which follows in run T09, drc of the top's GDS, and the
partition views' own sign-off, which is the partition's. ``top_08_final.png`` is the picture of this run's
final.def (``make picture-top``).
