Partition flow
==============

The lane partition (sre_part) is hardened once and placed eight times in the top. Its flow runs from the RTL
to a routed database and a GDS in stages, each a make target, and each writes its results to
``build/sre_part``. The tools that run each stage, and their versions, are listed in ``tools/README.rst``.

Stages
------

========================  ===================================================  ==============================
Target                    Work                                                 Result
========================  ===================================================  ==============================
``make synth-part``       synthesis at the slow corner                         ``synth/sre_part.v``
``make floorplan-part``   die, SRAMs, pins, taps, power grid, scan flops       ``2_floorplan.odb``, ``.def``
``make place-part``       placement, scan chains, repair, legalization         ``3_place.odb``, ``.def``
``make cts-part``         clock tree, SRAM clock pins, setup and hold repair   ``4_cts.odb``, ``.def``
``make hold-part``        hold repair at the slow and fast corners             ``4_hold.odb``, ``.def``
``make grt-part``         global route, setup, SRAM clocks, hold               ``5_grt.odb``, ``.def``
``make route-part``       detailed route                                       ``6_route.odb``, ``.def``
``make eco-part``         setup and hold repair on the extracted routes        ``6_eco.odb``, ``.def``
``make final-part``       fill and supply connections                          ``final.odb``, ``.def``, ``.v``
``make gds-part``         GDS merge, written again without dates               ``final.gds``
``make abstract-part``    LEF abstract and timing models for the top           ``sre_part.lef``, ``*.lib``
========================  ===================================================  ==============================

A stage is redone when the content of its inputs changes, not their dates. Each stage depends on a stamp in
``build/sre_part/stamps`` that holds the sha256 of its input files (RTL, constraints, flow scripts and the
previous stage's result) and of its settings (tool versions, threshold flavours, barred cells). The stamp is
rewritten only when that list differs, so a checkout or a touch redoes nothing. Every stage writes its log to
``logs/STAGE.log``, its wall time to ``logs/STAGE.log.time`` and its timing summary to
``reports/STAGE.rpt``, whose first lines give the worst setup slack, the total negative slack and the worst hold
slack in ps.

Two further targets judge the placed partition: ``floorplan-check-part`` runs ``scripts/check_floorplan.py``
on both DEF files, and ``signoff-early-part`` runs the early sign-off on ``3_place.def``. Runs use 4 threads
pinned to CPUs 4 to 7 (``PART_THREADS``, ``PART_CPUS``).

The flow library in ``flow/lib`` serves both levels. ``setup.tcl`` reads the kit and opens a stage
(``open_block``, ``save_stage``), ``floorplan.tcl`` finds macros by master name and places pins along an edge,
``pdn.tcl`` builds a block's grid, ``scan.tcl`` swaps and stitches scan flops, ``clock.tcl`` detaches, hangs
and fits macro clock pins, and ``report.tcl`` writes the stage reports and reads extracted parasitics.
``place.tcl``, ``cts.tcl``, ``hold.tcl``, ``route.tcl``, ``eco.tcl``, ``final.tcl`` and ``abstract.tcl`` are the
stage scripts of a hardened block, and ``grt.tcl`` is the top's global route stage. ``scripts/gds_without_dates.py``
writes a GDS again without dates. The partition's own files are in ``flow/sre_part``: ``setup.tcl``
(files and libraries), ``settings.tcl`` (every number of the flow, by stage), ``floorplan.tcl`` (the floorplan
stage), ``grt.tcl`` (the global route stage), ``clock.tcl`` (the clock wire estimate) and ``block.mk`` (the
make targets).

Synthesis
---------

Synthesis reads the slow corner Liberty (SS, 0.63 V, 100 C) of the RVT and LVT cells and the SRAM's typical
view, and the functional constraints with scan_en and test_mode left free. It maps for the 666 ps clock and
mixes both flavours where timing needs it. SLVT is not used, so the SLVT share stays far under its limit of 25%
of the cells.

The platform's weak cells (``*x1p*``, ``*xp*``), the scan flops and clock gates, and DFFHQx4 are barred.
DFFHQx4 is the only flop with a Q output and has no scan twin, so barring it maps every flop to DFFHQNx1 to
DFFHQNx3, which the scan swap replaces one for one. Registers keep their names and their stored polarity, and
registers that are equal or constant are kept too. That costs some cells, but the sign-off rtl check and
equivalence can then pair every register of the RTL, including the 16 copies each of rb_shift and rb_load that
drive one pin each.

Floorplan
---------

The core is sized for the required starting utilization of 63%, counting cells, taps and SRAMs, from the
measured cell area of the partition RTL (runs, run 10). The plan's estimate of 4,000 um2 of cells is replaced by
that figure. The width stays at 100 um, which the two SRAM columns and the 66.5 um of lane pins between them set,
so the height follows from the area.

=====================================  =================================================================
Item                                   Value (run 10)
=====================================  =================================================================
cells from synthesis                   35,734 cells, 5,357 um2
scan flops in place of plain flops     8,709 x 0.073 um2 (SDFHx1 against DFFHQNx1) = 635 um2
SRAMs                                  6 x 16.72 x 42.0 um = 4,213 um2
taps and endcaps                       1,937 x 0.108 x 0.270 um = 56 um2
core area at 63%                       10,261 / 0.63 = 16,287 um2, 162.9 um high at 100 um
site                                   0.054 x 0.270 um
core                                   1,852 sites x 603 rows = 100.008 x 162.810 um = 16,282 um2
utilization at the floorplan           10,261 / 16,282 = 63.0%
margin, each side                      40 sites = 8 rows = 2.16 um
die                                    104.328 x 167.130 um
=====================================  =================================================================

The margin and the core are whole numbers of sites and rows, so the rows start at the core's corner and nothing
is lost to snapping. Placement repair adds about one and a half points (64.4% placed). The floorplan check holds
the start to 60% to 66% and the placed partition to 60% to 70%, so that a later growth of the RTL is seen.

SRAM columns
~~~~~~~~~~~~

The six SRAMs stand in two columns of three, flush with the west and east edges of the core. The west column
holds bits 63:0 and the east column bits 127:64, the halves in which the lane and spine pins of those bits
lie. In each column the two checkpoint banks sit toward the outer (north) edge, where the lanes enter, and the
FIFO SRAM toward the inner (south) edge, where the spine leaves. The SRAM pins are all on the macro's west edge
on M4, so the west column is mirrored about the y axis (``MY``, ``FN`` in DEF) and both columns face their pins
toward the logic between them.

The floorplan script finds the SRAMs by their master and sorts them by instance name, by the patterns in
``settings.tcl``: ``ckpt.*_a_`` and ``ckpt.*_b_`` for the two banks, ``fifo`` for the FIFO, and ``lo`` or
``hi`` for the half. A renamed instance stops the floorplan with an error instead of placing a macro in the
wrong place.

==================  ======  ===========  =========  ================================
Instance            Column  Orientation  x (um)     y (um)
==================  ======  ===========  =========  ================================
u_ckpt.u_bank_a_lo  west    MY           2.160      122.832
u_ckpt.u_bank_b_lo  west    MY           2.160      80.688
u_fifo.u_ram_lo     west    MY           2.160      38.592
u_ckpt.u_bank_a_hi  east    R0           85.428     122.832
u_ckpt.u_bank_b_hi  east    R0           85.428     80.688
u_fifo.u_ram_hi     east    R0           85.428     38.592
==================  ======  ===========  =========  ================================

Each SRAM takes 156 rows (42.12 um) of the column. Its y is then lowered, by less than one M4 pitch of
0.048 um, until its pins lie on M4 tracks, since the router reaches a macro pin only on a track of its layer
(``track_aligned_y``). The three macros of a column are 0.096 to 0.144 um apart, too little for a row between
them. The top macro ends 0.138 um under the core's top edge, and a strip of 36.43 um with rows of the full core
width lies under the FIFO SRAMs, next to the spine pins. The east column starts 1,542 sites from the core's west
edge and ends 0.020 um inside its east edge.

Keep-outs
~~~~~~~~~

Rows are cut 3.024 um (56 sites) around every SRAM. That keep-out leaves the router room to reach the 139
signal pins of each macro on M4 and leaves hold buffers on the SRAM inputs next to, not inside, the pin edge.
480 rows therefore run from x = 21.924 to 82.404 um (60.48 um) between the columns, and the 123 rows under
the FIFO SRAMs run across the whole core. No row is shorter than 14 um, so every row gets its taps, placed
every 25 um along it.

Pins
~~~~

Every signal pin is on M5 between the two SRAM columns (x = 18.88 to 85.428 um, 66.5 um). The SRAMs block M1
to M4, so a pin above a column could not turn toward the logic.

=======  =====================================================================  ====  ========
Edge     Pins, west to east                                                     Pins  Pitch
=======  =====================================================================  ====  ========
north    lanes 0 to 7 in the west half, lanes 8 to 15 in the east half; each    288   0.231 um
         lane has rb_rdata and rb_wdata of its chains 0 to 7 in pairs, then
         rb_shift and rb_load
south    sp_in_data and sp_out_data bits 0 to 63 in pairs, scan_in, scan_en,    296   0.225 um
         test_mode, the spine inputs, clk, rst_n, the spine outputs, scan_out,
         then bits 64 to 127 in pairs
=======  =====================================================================  ====  ========

The pitch is 4.7 to 4.8 M5 tracks of 0.048 um. A pin goes on the free track nearest its even share of the edge,
and the tracks under the M5 straps are left out, so every pin wire can run straight into the core. clk lies at
x = 52.188 um, 0.024 um from the middle of the south edge.

Power grid
----------

The partition's supplies are VDD_SNAP and VSS. The grid is built by ``block_power_grid`` in
``flow/lib/pdn.tcl`` from the settings in ``flow/sre_part/settings.tcl``.

======  ============================  ========  ==================  =========  ===================
Layer   Use                           Width     Spacing (pair)      Pitch      First (from core)
======  ============================  ========  ==================  =========  ===================
M1, M2  rails on the cell rows        0.018 um  none                0.54 um    row edges
M5      vertical straps, VSS first    0.120 um  0.072 um            2.16 um    2.318 um
M6      horizontal straps, pins       0.288 um  0.096 um            2.7 um     0.513 um
======  ============================  ========  ==================  =========  ===================

Vias join M1 to M2, M2 to M5 and M5 to M6. The M6 straps are the block's supply pins, for the top to join
from M7. The SRAMs' supply pins are horizontal M4 stripes across each macro, and the M5 straps that cross a
macro (seven pairs over each west SRAM, eight over each east one) are joined to them by vias of a macro grid.
The M5 pitch is 45 tracks, and the offset keeps the nearest pair 0.66 um (west) and 0.78 um (east) clear of
the SRAM pin edges, so no strap runs along them.

Static drop
~~~~~~~~~~~

The limit is 0.4% of the supply on each net, and the partition should leave most of it to the top, whose own
drop adds to it. Sign-off feeds the grid over the M6 pins. With the platform's pitch of 5.4 um on both strap
layers the drop was 0.63% on VDD_SNAP and 0.62% on VSS (runs, run 14). The drop map put it at one rail, where
two SRAM clock buffers and the tree buffer clkbuf_2_1_0_clk stand within 2 um of each other and draw 89 uW
together. Current reaches a cell only along its 0.018 um rails, whose M1 and M2 together have about 28 ohm per
um, from the M2 to M5 via stacks under the nearest M5 straps (about 20 ohm a stack). Two thirds of the drop were
in the rails and one third in the stacks. The M5 and M6 straps themselves carried little of it.

Denser M5 straps shorten the rails and give each stack less current. On the routed layout of run 14, with that
run's instance powers, OpenROAD's own analysis (analyze_power_grid with the kit's sheet and via resistances)
read 0.63% with the old grid, the same as sign-off, and with the grid rebuilt:

======================  ================  ================
M5 pitch, M6 pitch      VDD_SNAP          VSS
======================  ================  ================
5.4 um, 5.4 um          0.63%             0.62%
2.7 um, 5.4 um          0.35%             0.35%
2.7 um, 2.7 um          0.30%             0.30%
2.16 um, 5.4 um         0.28%             0.29%
2.16 um, 2.7 um         0.24%             0.25%
1.8 um, 2.7 um          0.21%             0.21%
======================  ================  ================

The pitch of 2.16 um on M5 and 2.7 um on M6 was taken. It blocks 14% of the M5 tracks over the logic (6% with
the old grid), and a pitch of 1.8 um would block 17% for 0.03 points less. On the partition built with it,
sign-off read 0.27% on VDD_SNAP and 0.17% on VSS (runs, run 15), again worst at an SRAM clock buffer beside a
tree buffer.

Scan
----

The partition has PART_SCAN_CHAINS chains (8), all on clk, about 1,000 flops each. The flow counts them by the
scan_in ports of the netlist, so the RTL's parameter sets them. The scan flops are put in by a database script,
because OpenROAD's scan insertion crashes on this kit.

After the floorplan, every DFFHQNx1 to DFFHQNx3 is replaced by SDFHx1 to SDFHx3 of the same flavour, with SE on
scan_en. Both have only a QN output, so the logic is unchanged, and every chain inverts at each flop. The scan
shift simulation must expect that inversion.

After a first global placement the flops are stitched by location. They are sorted by x into one column of
equal count for each chain (lengths differ by at most one), and each chain runs from scan_in at the south edge
up the west half of its column and back down its east half to scan_out, so both ends lie near the scan pins. A chain that would
end on the first stage of a synchronizer has that flop moved forward; the partition holds no synchronizer, so
the rule does not act here. scan_en reaches every scan flop, and the placement's fan-out limit of 24 gives it a
buffer tree. scan_en changes only while clk runs at the shift rate, so the layout flow times it over seven
cycles of 666 ps (4,662 ps, under the 5,000 ps shift period). Timed over one cycle, its tree took 2,175 buffers
instead of 512 (run 06).

Constraints
-----------

Each mode has its own file, and both source ``constraints/sre_part_ports.sdc`` for the derates, drivers and
port budgets. Times are in ps and capacitances in fF.

=====  ====================  ========  =====================================================
Mode   File                  clk       Case analysis
=====  ====================  ========  =====================================================
func   sre_part_func.sdc     666 ps    scan_en 0, test_mode 0
shift  sre_part_shift.sdc    5,000 ps  scan_en 1, test_mode 1
=====  ====================  ========  =====================================================

The uncertainty is 20 ps for setup and 8 ps for hold. Cells and nets carry derates of 5% early and late, and
fakeram_256x64, which has a typical view only, carries 10%. Every input is driven by BUFx2_ASAP7_75t_R and
every output drives 4 fF, as at the top's own ports. The layout flow reads the functional file with the
variable ``flow_test_free`` set, which leaves scan_en and test_mode free, so that placement and repair also
time the shift paths and buffer scan_en.

Port budgets
~~~~~~~~~~~~

Every port is registered at its pin, so most of the cycle is left to the top. The budgets are shares of the
period outside the partition, counted from the mean clock arrival at the partition's registers.

==============================  ========  ==================================================================
Ports                           Outside   Derivation
==============================  ========  ==================================================================
rb_rdata, rb_wdata, rb_shift,   65%       the fabric takes 40% outside the top; the top's lane strip (a
rb_load                                   buffer or clamp, about 10 um of wire and the 30 ps between the
                                          top's registers and the partition pins) takes up to 25% more
``sp_`` inputs and outputs      60%       a spine register (clk to Q or setup, about 50 ps), a hop of up to
                                          250 um with repeaters (about 125 ps), the clamp (25 ps) and the
                                          30 ps of skew, with margin
rst_n                           70%       it comes from the sequencer at the east end of the spine, up to
                                          450 um away, and enters a single flop
test_mode, scan_en, scan_in,    50%       routed from the top's scan pins
scan_out
==============================  ========  ==================================================================

The inside share is therefore 233 ps for the lane ports and 266 ps for the spine ports at 666 ps, enough for a
flop's clock to output and a buffer to the pin, or a buffer and a setup time. Every input keeps at least 10 ps
outside for hold (``-min``), one cell of the top, and every output 0 ps. The same shares hold in shift mode.

Placement
---------

Placement spreads the cells at a density of 0.60, stitches the chains, and places again from there, timing
driven. Repair then fixes slew, capacitance and a fan-out limit of 24, which gives scan_en and the reset trees
their buffers, and a setup repair on ideal clocks follows before the last legalization. Hold is repaired after
the tree. Signals route on M2 to M5, with M1 only inside the cells.

The placed timing report is at the slow corner, with the scan flops, OCV derates and uncertainty in and the
clock ideal.

Clock tree
----------

The partition's budget is 240 ps of insertion delay from its clk pin to any flop or SRAM and 40 ps of skew. The
tree is built of LVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f root), with clock wires estimated on M5
and a skew limit of 30 ps for the tree builder. RVT buffers gave 287 to 297 ps of insertion, LVT buffers 208 to
218 ps (runs, run 11).

The SRAM clock pins are taken off the clock net before the tree is built, so that the tree balances the
registers alone, and are hung on it afterwards 30 to 50 ps ahead of the registers' mean arrival. That offset
gives most of the 50 ps of hold at the SRAM inputs without rows of delay cells, and it counts in the top's skew
budget. Each SRAM gets a buffer of its own, placed next to the nearest load of a tree net, so that its 25 fF
stays off the registers' nets. The candidate nets are those whose loads arrive 40 to 250 ps ahead of the mean,
up to two buffers and their wires at this corner. The clk port's own net is never a candidate, because a buffer
there would load the partition's clock pin. Up to 16 of them, nearest first, are tried with the buffer and its
wires in place, and the first that puts the SRAM inside the window is kept, else the nearest miss.

The repairs that follow resize flops and tree buffers, which moves the registers' mean and the SRAM pins apart
by up to 15 ps, and the placement estimate differs from the routes by as much again. The global route stage
therefore fits every SRAM clock once more on route estimates, after the setup repair. A pin outside 35 to 45 ps
is tried on each candidate net with BUFx4, BUFx8, BUFx12f and BUFx16f, with the buffer at the net's load and
halfway from there to the pin, and the routes of the edited nets are redone before each reading. After the hold
repair and the legalization that follows it, the pins that left 35 to 45 ps are fitted once more. The narrower
aim leaves room for the change from route estimates to extraction, which was up to 5 ps (runs, run 14).
``report_clock_tree`` writes ``reports/STAGE_clock.rpt`` with the registers' latencies and each SRAM's lead, at
4_cts, 5_grt and 6_route.

After the tree the constraints are read again with ``clock_tree_built`` set, so that the port budgets count
from the registers' mean arrival, and setup and then hold are repaired at the slow corner.

Hold
----

Hold is repaired with a margin of 10 ps at the slow (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C)
together. Both corners are loaded in one session (``open_block STAGE {SS FF}``), so that no buffer mends one
corner at the cost of the other. The margin is for the 4 to 6 ps by which hold inside a partition is worse in
the top's flat timing than in the partition alone. It is not larger, because the lane inputs meet both checks
narrowly: each hold buffer there costs the slow corner about twice its fast-corner delay. With a margin of
16 ps those inputs kept 15 ps at FF after the detailed route and missed setup at SS by 1.0 ps (runs, run 15).

The stage 4_hold repairs hold after the tree, and the global route stage repairs it again after its setup
repair and after each SRAM clock fit, all of which move it. A fast-corner repair alone, followed by a setup
repair on the routes, left five lane input registers 9.0 ps short at FF (runs, run 13). The last repair is made
on the extracted routes (`Timing repair on the routes`_).

The port budgets count from the register whose clock arrives nearest the registers' mean (``at_mean_arrival``),
and that register is chosen when the constraints are read. Every stage reads them when it opens its database,
before any parasitics, so on the extracted routes a different register served, and the flow read FF hold 8 ps
better than sign-off on the same layout (+8.4 ps against +0.1 ps, runs, run 14). After each extraction the
constraints are therefore read again (``read_extracted`` in ``flow/lib/report.tcl``). The flow then read
+0.2 ps on that layout.

Port buffers
------------

Every port that switches must reach exactly one buffer or inverter. After the repairs of the earlier stages
ten ports still met logic (the scan outputs of four chains, which also feed the logic, and the decoded spine
inputs sp_cmd, sp_cmd_valid, sp_in_valid and sp_out_credit). The global route stage gives each such port a
BUFx4 of its own next to its pin, with dont_touch set so that repair keeps it, before the setup repair
(``buffer_logic_ports``).

Global route
------------

The global route runs on M2 to M5 and its routes give the parasitics of the stage's timing. The hold buffers
cost the slow corner some setup (-13.5 ps in run 12), so the port buffers are put in, setup is repaired on the
routes, the SRAM clocks are fitted and hold is repaired at both corners, all inside one incremental session
whose end redoes the routes of every cell that moved. The stage script is ``flow/sre_part/grt.tcl``. The congestion report is
``reports/5_grt_congestion.rpt``.

Detailed route
--------------

The detailed route runs on M2 to M5 from a global route made again in the same session, since the guides are
not kept in the database. Its violations go to ``reports/6_route_drc.rpt``. The database and the DEF are
written before the parasitics are extracted, because extraction drops the router's patches. The stage's timing
report then uses extracted parasitics, with the platform's extraction rules. The kit has one set of rules, so
one SPEF is written and read into each corner by name (``read_spef -corner``), and the constraints are read
again after it.

Timing repair on the routes
---------------------------

``make eco-part`` runs ``flow/sre_part/eco.tcl`` on ``6_route.odb`` and writes ``6_eco.odb``. It reads the
extracted parasitics into both corners, reports the timing as ``reports/6_eco_before.rpt``, and repairs setup
with a margin of 5 ps and then hold with a margin of 10 ps, both corners loaded. The guides are made again from
the routed database first, and the repair runs inside an incremental global route. Every cell that kept its
master is locked while the new and resized cells are legalized, so that no routed neighbour moves. Only the
nets of new, resized or moved cells lose their wires and are routed again, and the router's violations go to
``reports/6_eco_drc.rpt``. If the router stops on a pin without an access point (DRT-1231), which can happen on
a net that the repair did not touch, every signal wire is taken up and the block is routed again on the same
guides. The stage then extracts the routes once more for ``reports/6_eco.rpt`` and the SRAM clock report. The
script uses only the ``::flow``, ``::hold``, ``::place``, ``::route`` and ``::pdn`` settings, so another block can
run it with its own.

In run 15 the repair found 4 ends under 10 ps at FF, inserted 308 hold buffers and resized 43 cells, and routed
700 nets again, in 25 s. FF hold went from +8.7 ps to +10.9 ps, and SS setup from +9.7 ps to +9.5 ps, with no
router violation.

Final stage
-----------

``make final-part`` fills every row of ``6_eco.odb`` with filler cells alone, in both flavours, and joins every
supply pin to VDD_SNAP or VSS again. Decap cells placed after routing can break spacing to the wires, and the
LVT implant rows need LVT fillers. The taps stay where the floorplan put them. The stage writes ``final.odb``,
``final.def`` and ``final.v``, and its report uses extracted parasitics at both corners. The netlist that
equivalence proves is ``6_eco.v``, which has no fill cells.

``make gds-part`` merges the layout into ``final.gds`` with KLayout, from ``final.def`` and the cell layouts
of both flavours, by the platform's layer map and with the cells kept as instances. The technology file is a
run-time copy of the platform's, ``build/sre_part/klayout.lyt``, whose LEF paths count from the DEF's folder,
since a GDS streamed with paths from elsewhere loses its vias with a warning only. The SRAM has no layout, so
it stays an empty cell and is a black box at sign-off.

The merge writes the date of the run into the library and every cell of the GDS, so two merges of one layout
differ, and the top's ``levels`` check compares the partition's GDS with the one that its own sign-off read.
``scripts/gds_without_dates.py`` therefore reads the merged GDS and writes ``final.gds`` again with zero dates
(KLayout's ``gds2_write_timestamps`` off). Two merges of the same ``final.def`` then gave the same sha256, and
KLayout's layout comparison found the rewritten GDS equal to the merged one (runs, run 15).

``make picture-part`` draws ``final.png`` from ``final.def``. ``make unit-picture-part`` draws ``final_units.png``
from the same DEF with KLayout (scripts/unit_picture.py), with each cell in the colour of its unit, the SRAMs as
outlines with their names, the lane and spine pins, and a legend. Synthesis keeps a unit's instance name
(u_encoder, for example) on registers and SRAMs only. Every other cell, and every buffer that the layout adds,
takes the unit that is most common among the nearest named cells that it drives over signal nets. A cell that
drives only ports or partition pins takes the unit of its drivers instead, and one that reaches no unit either
way is drawn dark grey. The drivers of clock nets are drawn light grey as the clock tree. The script prints how
many cells each unit got by each of these rules, and ``PART_UNITS_DEF`` selects another DEF, for example
``3_place.def``.

Views
-----

``make abstract-part`` writes the partition's views for the top into ``build/sre_part``: ``sre_part.lef`` and
one timing model a corner (``sre_part_ss.lib``, ``sre_part_tt.lib``, ``sre_part_ff.lib``). They come from
``final.odb`` with extracted parasitics, and the constraints are read again after the SPEF as in the other
stages. Each model is written in a session of its own, with that corner's Liberty alone, because with several
corners loaded every view gets the slow clock-to-output. The constraints are read with the variable
``flow_views`` set, which leaves out the input drivers (``set_driving_cell``), so that no arc counts a driver's
delay. In run 15 the clock-to-output of sp_out_data[0] at the smallest load was 279 ps in the SS view, 203 ps
in the TT view and 160 ps in the FF view. The models carry the tree's insertion delay, and the clk pin presents
the root buffer. The LEF blocks M1 to M6 over the whole partition and has the M5 signal pins and the M6 supply
pins.
``PART_VIEW_STAGE=4_cts`` writes views on placement estimates, and ``PART_VIEW_STAGE=3_place`` on an ideal
clock.

Checks
------

The sign-off configuration names the layout by the variable ``layout`` (``final`` by default), and judges
``final.def``, ``final.gds`` and the synthesized netlist. A whole run, ``signoff run signoff/sre_part.toml
--record -j 4``, takes about 55 minutes and up to 9 GB in its own process, with its tools' processes beside it
(runs, run 15). It must not start while another job holds more than 15 GB. It writes to
``build/signoff/sre_part``, where the top's ``levels`` check looks for it, and ``--record`` adds the
partition's row to ``runs/signoff.csv``, which is committed.

The rtl check pairs the registers of the final netlist with those of the RTL. After the setup repair of the
clock tree stage it no longer pairs the four equal copies of bit 3 of the encoder's coded_low_count, although
their names and pins are those of synthesis, so the configuration lists them under ``[[retimed]]`` and what they
feed rests on the check's random runs. The equivalence of the final netlist with the synthesized one and of
``6_eco.v`` with the RTL is proved (runs, runs 15 and 16).

The checks that need no routing can judge the placed partition with ``-D layout=3_place``, for example
``signoff run signoff/sre_part.toml -j 4 -D layout=3_place --only rtl,equiv,structure,crossings,grid --out
build/signoff/sre_part.placed``. Their results then stand for the placed netlist only.

``scripts/check_floorplan.py DEF flow/sre_part/settings.tcl --stage floorplan|place`` holds a DEF and the
flow's settings to the floorplan and scan targets, and exits 1 on any miss or on an input that it cannot read.

=================  =========================================================================================
Target             Rule
=================  =========================================================================================
size               die about 104.3 x 167.1 um, core 100 x 162.8 um within 0.5 um; rows inside the core
utilization        cells, taps and SRAMs over the core: 60% to 66% at the floorplan, 60% to 70% when placed
macros             six fakeram_256x64 inside the core, flush with its west or east edge, west column FN and
                   east column N, lo instances west, the FIFO south of both checkpoint banks
keep-outs          no cell within 3.0 um of an SRAM, and a halo setting of at least 3.0 um
pins               every signal pin placed, on M5, between the SRAM columns; ``rb_`` pins on the north edge in
                   lane order, lanes 0 to 7 in the west half; every other pin on the south edge, data bits 63:0
                   west of the middle; clk within 1 um of the middle
layers             VDD_SNAP and VSS pins on M6 only; supply wires on M1, M2, M5 and M6 only; no signal wire
                   above M5; the flow's top routing layer is M5
scan               no DFFHQN left; PART_SCAN_CHAINS scan_in pins and as many chains, each from scan_in[c] to
                   scan_out[c] through buffers and inverters only; lengths within one flop; every scan flop in
                   a chain; no chain ending on a synchronizer's first stage
=================  =========================================================================================

Top stages
----------

The top (sre_top) has its own stage scripts in ``flow/sre_top`` and writes to ``build/sre_top``. Its floorplan,
grid, clock tree and routing are described in the top floorplan reference. The partition enters the top as its
LEF abstract, its three timing views and its GDS, all read from ``build/sre_part`` (``TOP_PART_VIEWS``). They
enter the top's stamps by content, so a new partition view redoes the top's stages, but no top target starts a
partition stage. Runs use 4 threads pinned to CPUs 8 to 11 (``TOP_THREADS``, ``TOP_CPUS``).

========================  ===================================================  ==============================
Target                    Work                                                 Result
========================  ===================================================  ==============================
``make synth-top``        synthesis at the slow corner, partitions as cells    ``synth/sre_top.v``
``make floorplan-top``    die, partitions, regions, pins, taps, grid, bumps    ``2_floorplan.odb``, ``.def``
``make place-top``        placement, scan chains, repair, legalization         ``3_place.odb``, ``.def``
``make cts-top``          trunk, H-tree, taps, branch balance, repair          ``4_cts.odb``, ``.def``
``make hold-top``         hold repair at the fast corner                       ``4_hold.odb``, ``.def``
``make grt-top``          global route and setup repair                        ``5_grt.odb``, ``.def``
``make route-top``        detailed route, extraction, timing at SS and FF      ``6_route.odb``, ``.def``
``make eco-top``          port buffers, setup and hold repair on the routes    ``6_eco.odb``, ``.def``, ``.v``
``make vt-top``           LVT twins in place on the ECO's extraction           ``6_vt.odb``, ``.def``, ``.v``
``make final-top``        fill and supply connections, timing at SS and FF     ``final.odb``, ``.def``, ``.v``
``make gds-top``          GDS merge with the cells and the partition's GDS     ``final.gds``
========================  ===================================================  ==============================

ECO stage
~~~~~~~~~

``make eco-top`` repairs setup and then hold once more on the extracted routes of ``6_route``. The slow and the
fast corner are loaded together, with the partition's view of each corner and the same extraction read into
both, because the kit has one set of extraction rules. The constraints are read again after the parasitics, so
that the port budgets count from the same register as at sign-off. Hold is repaired to a margin of 12 ps
(``::eco(hold_margin)``), since sign-off read FF hold 2.5 ps better than the flow on the same layout (runs, T08).

Before the repair, every output port that a gate drives (the lane strips' clamps and shift gates, and the
clamped scan outputs) and the asynchronous inputs rst_n, prst_n and pwr_snap_good get a BUFx4 of their own next
to the pin, in the driver's lane strip where it has one, so that every port that switches sees exactly one
buffer. Repair adds none there, since the clamps are dont_touch and those nets need no repair. Put in at the
floorplan, the same buffers moved the whole placement and cost the memory port 25 ps (runs, T08).

The repair runs inside an incremental global route. Every cell that kept its master is locked during the
legalization that follows, so that only new and resized cells move, and only the nets of those cells lose their
wires and are routed again. If the router stops on a pin without an access point (DRT-1231), every signal wire
is taken up and the whole top is routed again on the same guides. The stage writes ``6_eco.spef`` and its
report at both corners.

Threshold stage
~~~~~~~~~~~~~~~

The ECO decides its repairs on its session's timing before it routes the changed nets again, and on the memory
port's read data into the splitter's beat registers that timing read several ps better than the extraction
after the routes (runs, T21). The sign-off also counts the port budgets at SS from a register about 4 ps later
than the flow's, because its mean arrival takes in the partitions' own registers, which the partition's timing
view does not show. ``make vt-top`` (``flow/sre_top/vt.tcl``) therefore reads the ECO's own extraction into the
slow and the fast corner, with the ECO's extra hold on mem_rd_data (``::eco(port_hold_margin)``), and gives every
cell on an end under 10 ps of setup slack at SS (``::vt(setup_margin)``) its LVT twin, where each pin of the cell
keeps the hold margin and a guard of 4 ps at FF (``::vt(hold_guard)``). A twin has the same footprint and pins, so
no wire changes and the extraction stays valid; each swap is judged on the timing after the swaps before it, and
a last pass puts back to RVT any swapped cell whose pins ended under the hold margin. The procedures are shared
with the ECO's own swap (``flow/sre_top/swap.tcl``). In run T22 the stage swapped 704 cells, put none back, and
took the flow's worst setup at SS from +1.0 to +5.0 ps, and mem_rd_data from +0.6 ps to +10.0 ps (runs, T22).
``6_vt.v`` is the last netlist without fill.

Final stage and GDS
~~~~~~~~~~~~~~~~~~~

``make final-top`` fills the empty rows of ``6_vt.odb`` with decap cells of both flavours and the rest with filler
cells, and joins the supply pins again: the top's cells to VDD and VSS, and the partitions' VDD_SNAP and VSS pins
to VDD_SNAP and VSS. A decap is taken out again, and fillers take its place, where its M1 comes within 0.031 um of
a routed M1 or V1 shape, which is the end-of-line keep-out of M1 in the technology LEF, or of a clock wire on any
layer. Decap M1 under the clock tree loads it in the extraction, and it raised the mean clock arrival at SS by 2.5
ps in run T15. In that run 142,637 decaps (40,645 um2) stayed, and the top held 435,963 instances against 1,687,170
with fillers alone. The stage stops if any supply pin is left on no net. It writes ``final.odb``, ``final.def`` and
``final.v`` before the extraction, and reports the extracted timing at SS and, in a session with the fast Liberty
and the partition's fast view alone, at FF.

``make gds-top`` merges ``final.def`` with the cell layouts of both flavours and the partition's ``final.gds``,
with KLayout. The technology file is a run-time copy of the platform's, ``build/sre_top/klayout.lyt``, whose LEF
paths count from the DEF's folder. The SRAMs inside the partition have no layout and stay empty cells. The
merged layout is written again without dates (``scripts/gds_without_dates.py``), so the same ``final.def`` and
partition GDS always give the same bytes. The partition's GDS carries its own copies of the cells and vias that
it uses, and the merge adds their shapes to the cells of the same name, so those cells hold every shape twice.
The shapes are equal, so the layout does not change.

``make picture-top`` draws the floorplan, the placement, the routed and the final top from their DEF files.
``make unit-picture-top`` colours the final top's cells by unit in the same way, with the partitions as outlines
and the memory port and APB pins on the east edge, and ``make unit-pictures`` draws both levels.

Hand-off
--------

``make handoff`` fills ``build/handoff/sre_part`` and then ``build/handoff/sre_top`` with the views that the
integration notes list. Its rules (mk/handoff.mk) depend on the flow's final targets, ``final.def``,
``final.gds`` and the partition's views, and read ``final.odb``, ``final.spef`` and ``final.v`` beside them, so a
layout is never made in any other way than by its own stages. Their work goes to ``build/handoff/work``.

==================================  ==========================================================================
Script                              Work
==================================  ==========================================================================
``flow/lib/abstract.tcl``           the partition's LEF and Liberty (``make abstract-part``), copied as they are
``flow/sre_top/views.tcl``          the top's LEF and one Liberty a corner, each corner in its own session
``scripts/handoff_timing.tcl``      one session for each level, mode and corner: summary and worst paths, the
                                    SDC as the timer holds it (SS), the clock report (func)
``scripts/handoff_ir.tcl``          the netlist with supply pins and the static drop of every rail at TT
``scripts/scan_chains.py``          the scan chains of each final netlist, as the gate-level runs trace them
==================================  ==========================================================================

``scripts/handoff_open.tcl`` opens the final database at one corner for the last two, with the partitions as their
views of that corner and the mode's constraints read without ``flow_test_free``. The clock reports are those of
the flow's own procedures, ``report_clock_tree`` and ``report_top_clock``. The top's views read the functional
constraints through a copy of sre_top_clocks.sdc without its ``set_driving_cell`` line, which make writes to
``build/handoff/work/sre_top/views``, and that rule stops if any file that the views read still drives an input.

The drop analysis gives each cell the share of its level's power that the timer computes at TT and scales the
shares to the workload of mk/handoff.mk (``HANDOFF_PART_OWN_MW``, ``HANDOFF_SRAM_MW``, ``HANDOFF_TOP_OWN_MW``,
``HANDOFF_PART_MW``). It then runs again at 1.25 times every power. The top is fed where the sign-off feeds it, at
the points of ``signoff/sre_top_bumps.toml``, three on each M9 strap under each bump's pad. The floorplan's grid
script writes these points for the layout into ``build/sre_top/bump_sources.toml``, and ``make bumps-top`` copies
them to the sign-off's file. The hand-off copies the sign-off's file to ``build/handoff/work/sre_top/sources.toml``
only if it equals the layout's own, and stops otherwise. The script stops on a line of that file that it does not
read, on a rail without points and on a point that does not lie on a wire of its rail on the rail's highest layer.
Each point is fed as a square of one database unit, and squares of 0.01 and 0.1 um read the same drop on the layout
of run T15. M8 and M9 get the resistance of the top's early analysis. The worst drop of each rail is read from the
voltage of every instance pin on it.

Each of these stops was seen once on a copy of the layouts: the copy rule with one point moved in the layout's
file (T17), and the script with an unknown setting, a point moved off its strap, a point on M8 and a file without
VSS (T15). Each failed and named its fault.

Each level's folder is filled only after every file of it is there and is not empty, and it then gets its
``SHA256SUMS``. ``make handoff-demos`` runs the partition's folder once with a missing and once with an empty SPEF,
each into a folder of its own, and both runs failed as they must, naming the file. On the layouts of runs T15 and
16, already built, the partition's hand-off took 40 s and the top's 3 min on four cores.
