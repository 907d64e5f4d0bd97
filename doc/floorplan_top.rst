Top floorplan
=============

The top level (sre_top) holds the eight hardened partitions in two rows of four, with the spine between the rows
and a lane strip along the north and south edges. The partitions are on VDD_SNAP, and every top row is on VDD.
The scripts are in ``flow/sre_top``: ``settings.tcl`` holds every size below, ``floorplan.tcl`` builds the die,
regions and pins, ``pdn.tcl`` the grid and the bump pins, and ``bumps.tcl`` writes the bump map. ``cts.tcl``
builds the clock tree, ``hold.tcl`` repairs hold at the fast corner, the library's ``grt.tcl`` routes globally
and ``route.tcl`` routes in detail (``make cts-top``, ``hold-top``, ``grt-top``, ``route-top``). ``eco.tcl``
repairs setup and hold on the extracted routes, ``final.tcl`` fills and writes the final database, and
``fast.tcl`` times a routed stage at the fast corner (``make eco-top``, ``final-top``, ``gds-top``). These last
stages are described in the flow reference.

Cells that the route and the ECO change by name hold for one netlist and its clock tree, so they are listed in
files of their own, which only that stage reads: ``route_cells.tcl`` (cells mirrored before the detailed route)
and ``eco_cells.tcl`` (cells mirrored by the ECO, and the delay buffers taken out ahead of clock taps). A change
there redoes that stage and the ones after it. ``cells_t27.tcl`` keeps the lists of layout T27, which no stage
reads. Both routing stages also mirror, between further calls of the router, a cell whose pin is left open.

Die
---

Every size is a whole number of sites (0.054 um) and rows (0.27 um). The partitions also stand on multiples of
0.432 um, so that their M5 pins fall on the top's M5 tracks.

===========  ========================================================================  ==========
Direction    Sum                                                                       Size
===========  ========================================================================  ==========
x            west margin 10.368 + 4 partitions of 104.328 + 3 channels of 10.152       473.148 um
             + east margin 15.012
y            2 lane strips of 8.1 + 2 partitions of 167.13 + spine of 79.92            430.380 um
===========  ========================================================================  ==========

The rows stop 0.54 um short of every die edge. The outermost rail of a row at the die edge cannot be reached by
the straps above it, and the first early drop run showed 4% on such a row.

Partitions
----------

The partitions are found by their master (sre_part) and placed by their instance number. Row N is placed as
drawn, so its lane pins face north. Row S is mirrored about the x axis (MX), so its lane pins face south and its
spine pins face the spine, as in row N.

==========  ===========  ===========  ===========
Instance    x (um)       y (um)       Orientation
==========  ===========  ===========  ===========
u_part0     10.368       255.150      R0
u_part1     124.848      255.150      R0
u_part2     239.328      255.150      R0
u_part3     353.808      255.150      R0
u_part4     10.368       8.100        MX
u_part5     124.848      8.100        MX
u_part6     239.328      8.100        MX
u_part7     353.808      8.100        MX
==========  ===========  ===========  ===========

The floorplan stops if the partition's LEF differs from the planned 104.328 x 167.13 um.

Regions
-------

===================  ====================  ==================================================================
Region               Size                  Contents
===================  ====================  ==================================================================
spine                79.92 um high         spine registers, merger, splitter, APB registers, freeze
                                           controller, sequencer, and every cell without a region
lane strips          8.1 um high           beside each partition, its lane clamps (rb_wdata, rb_shift,
                                           rb_load) and their enable copy (u_iso<p>.open_q), the gates that
                                           drive its lane pins, its shift counter and the logic that feeds
                                           only these, fenced to the strip segment over that partition
spine centre         10.8 um square        the lane counters' completion (u_lane_finish.complete_q), fenced
                                           halfway to every strip
channels             10.152 um wide        top rows and straps; soft blockages keep placement out and let
                                           repair put buffers there
west margin          10.368 um wide        as the channels
east margin          15.012 um wide        as the channels, and the escape of the east edge pins
===================  ====================  ==================================================================

Every output of a partition must reach its clamp and nothing else, because the partition's rail can be off while
the top runs. The floorplan stage marks each net that a partition output drives (306 a partition, 2,448 in all)
and each cell on it as dont_touch, so that no later repair buffers the net or resizes or merges the clamp. In the
routed top of run T07, before the mark, 196 outputs reached a buffer or a merged gate first. The top's outputs
that a clamp or a lane's shift gate drives get their port buffer in the ECO stage, in the driver's lane strip.
Where the gate stands more than 50 um from its pin, as the clamps of scan_out[63:0] do at the partitions' inner
edges, the buffer is placed beside the gate and only its wire to the pin is buffered for slew and load. In run
T09 those clamps drove up to 400 um to buffers at the pins, with 1.155 ns of slew against 0.32 ns.

Taps stand every 25 um in each row, and the rows keep a halo of 1.08 um from each partition. Without the
blockages, global placement put 63,600 of the top's cells in the channels and margins, away from their registers,
and the merger's paths reached 2.9 ns.

Pins
----

=================================  =========  ========  ========================================================
Ports                              Edge       Layer     Place
=================================  =========  ========  ========================================================
rb_rdata, rb_wdata, rb_shift,      north, S   M5        over the partition's own pin, at its x, so lane bit i of
rb_load of u_part0 to u_part3      south                partition p lies above or below pin i of u_partp
(north) and u_part4 to u_part7
(south)
clk                                east       M6        middle of the spine (y 215.19)
mem_wr_valid, mem_wr_ready,        east       M4, M6    25 um north of clk, from 1 um above it
mem_wr_data
mem_rd_valid, mem_rd_ready,        east       M4, M6    25 um south of clk, from 1 um below it
mem_rd_data
pclk, prst_n, apb_*                east       M4, M6    8 um beside u_part3, from 2 um above the spine
frz_trig, frz_req, frz_ack         east       M4, M6    2 um above the APB pins
rst_n, pwr_snap_en,                east       M4, M6    beside u_part7, from 2 um below the spine
pwr_snap_good, test_mode, scan_en
scan_in, scan_out                  east       M4, M6    2 um below those, 16 um for 80 of each
=================================  =========  ========  ========================================================

East edge pins alternate between M4 and M6, each on its own tracks, at 0.192 um a pin.

Scan chains
-----------

Every flop of the top becomes a scan flop at the floorplan stage, except the sequencer's registers (u_power_seq),
the clamp enables (u_iso0 to u_iso7), the spine's staged partition resets (u_spine.part_rst_n) and the clk reset
synchronizer (u_rst_sync), whose output resets those stages, so that shift never moves the rail enable, the clamps
or a partition's reset. After global placement the flops of each clock are stitched by location into the top's own scan ports,
which follow the partitions' ports.

===========  =======  =========================================================
Ports        Clock    Chains
===========  =======  =========================================================
64 to 78     clk      15 chains of equal length, each a column of the spine
79           pclk     one chain of the APB registers and the pclk crossing side
===========  =======  =========================================================

Each chain runs up the west half of its column and down the east half. A chain never ends on a synchronizer's
first stage.

The layout stages before routing leave the scan ports untimed, as the functional constraints do. The repair on
the extracted routes times them over seven cycles of 666 ps for setup, because they change only at the shift
rate, and at the launch edge for hold, so that it pads the paths from scan_in to the first flops of the top's
chains. The shift mode times the same paths in one cycle of 5,000 ps. Timed from placement on, they moved the
whole placement and cost the memory port 32 ps at global route (run T10).

Power grid
----------

The top's rows carry VDD and VSS from the rails up to M7. Over each partition, M7 straps of VDD_SNAP and VSS meet
the partition's own M6 straps, which are its supply pins. M8 and M9 run over the whole die and carry all three
nets side by side. That joins the eight partitions' VDD_SNAP into one net, and brings VDD over the partition rows
to the lane strips, which no bump reaches directly.

=======  ===================  ========  ========================  ==================================================
Layer    Nets                 Width     Pitch                     Where
=======  ===================  ========  ========================  ==================================================
M1, M2   VDD, VSS             0.018     row                       rails of the top's rows
M5       VDD, VSS             0.12      5.4, 0.072 apart          top rows
M6       VDD, VSS             0.288     5.4, 0.096 apart          top rows, first at y 4.0
M7       VDD, VSS             0.544     5.4, 0.576 apart          top rows
M7       VDD_SNAP, VSS        0.544     2.7, 0.576 apart          over each partition
M8       VDD_SNAP, VSS, VDD,  1.6       12.8, 1.6 apart           whole die, first at y 9.0
         VSS
M9       VDD_SNAP, VSS,       1.6       15.6, 1.0 apart           whole die
         VDD_SNAP, VSS, VDD,
         VSS
=======  ===================  ========  ========================  ==================================================

M9 carries two VDD_SNAP straps in each set of six, so that every VDD_SNAP bump pad covers two of them, and one VDD
strap, which brings VDD over the partitions from the spine's bumps to the lane strips. With two VDD straps and one
VDD_SNAP strap a set, the top dropped 2.02% on VDD_SNAP and 0.63% on VDD at sign-off (run T10). With this order it
drops 1.64% and 0.85% (run T12). The M6 offset keeps every strap clear of the partition edges, where a strap would
be cut to a sliver. M7 is twice as dense over the partitions as over the top's rows, because each partition draws
more current than the whole top through its own area. The M8 offset puts a VDD and a VSS strap inside each lane
strip. M9 straps of 1.6 um need 1.0 um of spacing at their length. The vias from M6 to M7 use a cut pitch of 0.078
um and those from M8 to M9 one of 0.114 um, because the default via arrays there break the cut spacing rules.

Bumps
-----

The bumps stand on a 50 um pitch, in 9 columns centred on the die and 9 rows centred on the spine, so that one row
lies on the spine. Each pad is 20 um wide.

===================  =====  =========================================================
Row                  Bumps  Nets
===================  =====  =========================================================
4 rows over row N    36     VDD_SNAP and VSS in a checkerboard
spine row            9      VDD, except VSS at the third and seventh column
4 rows over row S    36     VDD_SNAP and VSS in a checkerboard
===================  =====  =========================================================

That gives 36 VDD_SNAP, 38 VSS and 7 VDD bumps. The spine row is mostly VDD because the VSS bumps over the
partitions stand only 50 um away. The map is ``flow/sre_top/bump_map.csv`` (bump, net, centre, pad), written by
``tclsh flow/sre_top/bumps.tcl`` and handed off with the layout. The grid script turns each bump into pins of its
net on the M9 straps under its pad, and writes three feed points on each such pin (at 10%, 50% and 90% of its
length) to ``signoff/sre_top_bumps.toml``, which sign-off's drop analysis reads (``make bumps-top``).

Static drop
-----------

The limit is 3% on each rail at 1.25 times the power of a full-rate 4:1 snapshot, and the top's share of it is 2.0%
at the workload's power. The early run (``make ir-early-top``) judges the grid alone, before placement, with the
powers below at 1.25 times the estimate and the bumps as the only sources. It is held to 2.0% at that power, which
leaves the 1.25 as margin.

The estimates come from a placed partition of 21,061 cells (5,593 registers) at the typical corner with an
activity of 0.1 and ideal clocks: 2.06 uW for each register and 0.20 uW for each other cell at 1.5 GHz.

==============================================  ===============  ==========
Item                                            Basis            Power
==============================================  ===============  ==========
partition registers                             9,300 x 2.06 uW  19.2 mW
partition logic                                 25,700 x 0.20    5.2 mW
partition clock tree                            15% of regs      2.9 mW
six SRAMs                                       6 x 3 mW         18.0 mW
partition, full-rate 4:1 snapshot                                45.3 mW
partition at 1.25 times                                          56 mW
top registers (synthesized)                     14,737 x 2.06    30.4 mW
top logic                                       24,009 x 0.20    4.8 mW
top clock tree                                  15% of regs      4.6 mW
top at 1.25 times                                                50 mW
==============================================  ===============  ==========

The partition's 35,000 planned cells are split as in the placed one. Each partition draws its power through its
VDD_SNAP and VSS pins. The top's power is spread evenly over the taps of each region: 80% in the spine, 15% in
the lane strips and 5% in the channels and margins. VDD_SNAP then carries 448 mW, or 12 mW a bump.

=========  =========  ===============  =======================  =========
Net        Power      Drop at 1.25 x   Drop at workload power   Share
=========  =========  ===============  =======================  =========
VDD        50 mW      1.92%            1.53%                    2.0%
VDD_SNAP   448 mW     1.21%            0.97%                    2.0%
VSS        498 mW     1.46%            1.17%                    2.0%
=========  =========  ===============  =======================  =========

These figures are from run T01 (``runs/top_01_early_ir.rst``), on the top synthesized from commit 39c2750 and the
partition's early abstract, written from its placement. They are estimates: the powers rest on a
partial partition, and the SRAM power is the specification's figure, not a measurement. The worst VDD drop is in
the lane strips beside the channel between u_part0 and u_part1, and the worst VDD_SNAP at u_part0.
The partition's own drop of up to 0.4% comes on top of the VDD_SNAP figure.

Clock tree
----------

clk enters on M6 at the middle of the east edge. A root buffer beside the pin drives the trunk along the middle
of the spine to its centre, which lies halfway between the outermost partition clock pins (x 234.276). An H-tree
then halves the four columns twice and ends at the x of each column's two partition clock pins (62.556, 177.036,
291.516 and 405.996 um). The trunk and the H-tree are BUFx16f cells of the LVT flavour, no more than 240 um apart,
and their nets carry a rule of double spacing on M6 and M7 at the layers' own width. The router draws wider clock
wires on those layers at the least width, because the cuts below them would have to be as wide. It keeps every
clock net that reaches no register or macro clock pin on M6 and M7. The stage script (``flow/sre_top/cts.tcl``)
builds the trunk and the H-tree and finds every sink by query: the clock gates whose output drives a partition clk
pin, and the rest of the clk net.

At each column the H-tree ends in these branches:

=========================  ==================================================================================
Branch                     Sinks
=========================  ==================================================================================
clock_gates_<c>            the clock gates of the column's two partitions (u_clock_gate<p>.u_icg), moved
                           3 um into the spine from their partition's clk pin
clock_tap_registers_<c>    the top's registers in the spine nearest to the column
clock_tap_gates_<c>        the top's own clock gates nearest to the column (u_merge, u_split)
clock_tap_north_<c>,       the registers in the north and south lane strips nearest to the column
clock_tap_south_<c>
=========================  ==================================================================================

The tree builder then builds the trees below each tap, below each of the top's own clock gates and on pclk, whose
small tree starts at its east pin. It leaves the trunk and the H-tree as they are, and gives its own nets no rule.

The partitions' registers are counted at their clk pin plus the latency that the partition's view gives for the
slew at that pin (max_clock_tree_path, rise). Every branch is then delayed to the latest one, by BUFx4 cells
in front of its first buffer, until its mean arrival lies within 10 ps of that branch's. The branches are timed on
global routes for this, because the lane strips' trees cross 170 um of partition on M7. The partitions' branch
at column 2 is the latest, so the top's registers are balanced to the partitions' mean. The top's own clock gates have taps
of their own because the trees behind them are 80 to 125 ps deep, so that their gates must be clocked earlier
than the registers.

That lead leaves the enables of those gates short. No input port reaches a gate enable (the plan, section Clock
gates), but the enables still come from deep logic in the merger. Every clock gate of the top is therefore the
LVT ICGx2, which asks 47 ps of enable setup at SS against 63 ps for the RVT cell that synthesis maps, and
placement sees the gates of u_merge and u_split clocked 170 ps before their registers (``set_clock_latency`` on
their CLK pins, at placement only), so that it places and sizes the enable logic for the time that it has once
the tree is built. Placement then draws the gates toward their enables, up to 90 um from the middle of their
registers (run T11), so the tree stage moves each of the top's own gates to the middle of the registers that it
drives before the tree is built.

Each partition gate's enable copy (part_clken_q[p]) and the inverter between it and ENA are moved 1 um beyond
the gate into the spine, and the copy hangs on the registers' tap of its column like any other register. No
register is clocked early.

The budgets are 640 ps from the clk pin to any register or SRAM inside a partition, about 320 ps of it in the top,
and a skew of 120 ps over all registers of the top and the partitions. The partition's routed view gives 209 ps at
SS and 134 ps at FF inside the partition, at the slew of the top's clock at its pin. The figures below are rising-
edge arrivals midway between early and late, in ps, on the extracted final layout of run T09. The spread is over
the top's registers and the partitions' registers through their view, without the sequencer's enable, which the
RTL of that run still clocked early.

=======================================  ==========  ==============  ==============
Figure                                   Budget      SS, final       FF, final
=======================================  ==========  ==============  ==============
partition clk pins                       about 320   262 to 275      176 to 186
partition registers, through the view    640         471 to 484      309 to 319
partitions' mean                                            477             314
top registers                                        456 to 510      289 to 332
top registers' mean                                         482             307
spread of all registers                  120                 54              43
sequencer's partition clock enable                          251             172
pclk registers                                       116 to 122      71 to 79
=======================================  ==========  ==============  ==============

The SRAMs inside a partition are clocked 30 to 50 ps before its registers, so that they stay within the budget
whenever the registers do.

Routing
-------

Signals are routed on M2 to M7 and never above M7, because M8 and M9 carry only the grid. The partitions' views
block M1 to M6 over their whole area, so the top's signals cross a partition on M7 alone and otherwise run in the
spine, the lane strips, the channels and the margins. The spine's estimate was about 1,750 horizontal signals
west of the last column on M4 and M6 at 60% use, and the global route confirms that it has room:

=======  =========  ======================
Layer    Use        Direction
=======  =========  ======================
M2       10.7%      horizontal
M3       8.3%       vertical
M4       21.7%      horizontal
M5       6.1%       vertical
M6       23.0%      horizontal
M7       2.7%       vertical
=======  =========  ======================

The global route ends without overflow. Its tightest area, at the spine's south edge above u_part4, is 118% of
what detailed routing can fill, and 0.4% of the die lies above 100%. The router then routes in detail within the
guides, the antenna check follows, and the database and DEF (``6_route``) are written before extraction. ASAP7's
LEF has no antenna rules, so the antenna check cannot find anything there.

The routed top is timed on its own extraction at SS and, in a session with the fast Liberty and the partition's
fast view alone, at FF. The repair on the extracted routes also takes one hold buffer out of each path that
misses 5 ps of setup at SS, where the path keeps the hold margin of 12 ps and 3 ps more at FF (117 buffers on 195
ends in run T10). After that repair, the port buffers and the fill, the figures are:

=======================================  ==============  ==============
Figure                                   Run T09         Run T12
=======================================  ==============  ==============
router violations                        0               0
antenna violations                       0               0
signal wire                              875,831 um      not measured
setup WNS, TNS at SS                     -4.4 ps, -27.4  +0.9 ps, 0
hold at SS                               +38.4 ps        +39.1 ps
hold at FF                               +13.9 ps        +9.1 ps
spread of all registers, SS and FF       54 ps, 43 ps    54 ps, 43 ps
=======================================  ==============  ==============
