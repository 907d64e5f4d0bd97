Own checks
==========

The engine is signed off one level at a time. The sign-off command times the top with the partition as a
timing model, counts the top's own registers in its clock figures and does not look at threshold flavours,
utilization or the clamps in the final netlist. Five checks of the project cover these targets. Each is a make
target in ``mk/checks.mk`` and reads the final layout of both levels. Each writes its table to
``build/checks/NAME.txt`` and fails on a miss that ``signoff/own_pending`` does not list.

==================  ==========================================================  =============================
Target              Measures                                                    Limit
==================  ==========================================================  =============================
flat-timing-top     setup and hold of both levels timed flat, every top mode    no negative slack, no
                    at SS and FF, unconstrained endpoints, registers without    unconstrained endpoint,
                    a clock, constraints that match nothing                     unclocked register or
                                                                                unmatched object
clock-tree-check    insertion delay and skew from the clk pin to every flop     640 ps, 120 ps
                    and SRAM clock pin of the flat design, at SS and FF
vt-share            SLVT cells in each level's final netlist and in the design  25% of the cells
utilization         cell area of each level's placed and final layout           partition 70% (cells, taps
                                                                                and SRAMs over the core)
clamp-check         loads of every partition output in the top's netlist        clamp inputs only
==================  ==========================================================  =============================

``make own-checks`` runs all five, each to its end, and fails if any of them fails. ``make own-checks-demos``
runs each on a copy of its input with a known fault (see Bad inputs). The checks only read the layouts. They
never run the layout flow, and a missing layout, netlist or report fails them.

A flat timer session takes 15 to 16 minutes and 7.1 GB with three threads (run C01), so flat-timing-top takes
about 95 minutes one session at a time, and clock-tree-check, which needs the two functional sessions, about 32.
The extraction of both levels takes about 2 minutes, and vt-share, utilization and clamp-check under a minute
each. The demos take two flat sessions and a clock session, about 50 minutes.

Inputs
------

=====================  ==================================  ===================================================
Variable               Default                             Use
=====================  ==================================  ===================================================
CHECKS_TOP_STAGE       final                               stage of the top that is judged
CHECKS_PART_STAGE      final                               stage of the partition that is judged
CHECKS_PART_LEF        build/sre_part/sre_part.lef         the partition's abstract, as the top was routed
                                                           with it
CHECKS_MODES           func snapoff shift                  modes of the flat timing
CHECKS_CORNERS         SS FF                               corners of the flat timing and the clock check
CHECKS_CPUS            12-14                               CPUs of the extraction and the timer
CHECKS_THREADS         3                                   threads of each run
CHECKS_OPEN_GATES      1                                   1 leaves free the clock gate pins that the mode
                                                           holds at 1, 0 keeps them (demo flat_gates_held)
CHECKS_PENDING         signoff/own_pending                 list of open misses
CHECKS_OUT             build/checks                        results
=====================  ==================================  ===================================================

Parasitics are extracted afresh from each level's DEF (``make checks-spef``) by OpenROAD with the platform's
extraction rules, since the layout database's schema is newer than the installed OpenROAD reads. The kit has one
set of rules, so one SPEF of each level serves both corners. A timer that reads from a SPEF a net with the name
of an instance takes the net's inner nodes for pins of that instance and drops them. The extraction therefore
renames every net that shares an instance's name (``_net`` is appended), and the netlist copy that the timer
reads is renamed alike. Fill and tap cells are left out of that
copy. An extraction whose wires reach no pin fails, because the partition's LEF then differs from the one the
top was routed with.

Flat timing
-----------

One timer session (OpenSTA) is run for each mode and corner, in its own folder with a copy of the constraints
taken when it starts, so that an edit in the checkout during the run cannot give it a file half written. It
reads the Liberty of that corner for the RVT, LVT and SLVT cells and the SRAM's typical view, both netlists,
and links sre_top with the eight partitions as modules. The top's SPEF is read, and the partition's once for each instance with
``read_spef -path``. The mode's constraints (``constraints/sre_top_MODE.sdc``) are read with the tree built and
the clocks propagated. The derates are then set again as sign-off applies them: 5% early and late on cells and
nets, and 10% on the SRAM, which has a typical view only.

In shift, scan_en holds the SE pin of every clock gate at 1. The kit's clock gate gives a rising table only for
its clock arc without a condition, and the timer turns that arc off once the condition ENA or SE is known to be 1,
so a gate held open passes no rising edge and every register behind it is unclocked. After the constraints are
read, the session therefore leaves free (``set_logic_dc``) each gate pin that the mode holds at 1. These are the
78 SE pins in shift and none in func, where scan_en is 0 (run C05). The clock then passes each gate by that arc
after the tree before it, as in func, and scan_en keeps its case analysis for the scan multiplexers. A generated
clock on each GCLK pin was not taken, because the timer finds no rising path through the gate to it and starts it
at zero latency, which leaves out the tree up to the gate and the gate itself.

With SE free, the enable check of each gate is timed in shift as in func, although ENA does not matter while SE
is 1, and the freed SE pins are unconstrained endpoints. They are counted apart (open gates) and listed in
``unconstrained.txt``. The register that the port budgets count from is chosen while the constraints are read,
before the gates are freed, so the port budgets of shift still count from the mean of the ungated registers.

==============  ==============================================================================================
Item            Fails when
==============  ==============================================================================================
setup, hold     the worst slack of a path between registers or SRAMs is negative
port-setup,     the worst slack of a path from an input or to an output is negative
port-hold
unconstrained   ``check_setup -verbose`` lists an endpoint that a register or an undelayed port reaches, other
                than a freed gate pin (the registers among the endpoints are counted as well)
unclocked       a register's clock pin has no arrival of its active edge, early or late, from any clock
check_setup     ``check_setup`` finds anything else (clocks missing, loops, ports without delays)
constraints     the timer warns while it reads the mode's constraints, for example on an object that matches
                nothing
parasitics      a driver whose net has a load has no parasitics, or only part of them
errors          the session printed an error
==============  ==============================================================================================

Paths from and to the ports form path groups of their own. The port budgets count from the mean clock arrival
at the registers, and in the flat design that mean takes in the partitions' registers as well as the top's. In
run C01 it lay 13 ps earlier at SS and 2 ps earlier at FF than the top's own mean, by which sign-off judges the
top, so the flat port slack is that much worse for input hold and better for input setup. An endpoint that only
input ports with an input delay reach is unconstrained because the mode declares every path from them false:
the SI pin of the first flop of each scan chain, which only scan_in reaches outside shift. Such endpoints are
counted apart (false only) and listed in ``unconstrained.txt``.

Each session writes ``summary.txt``, the five worst paths of each group (``paths.rpt``), the 20 worst ends
(``ends.rpt``), slew, capacitance and fanout violators (``electrical.rpt``, reported only),
``check_setup.rpt`` and ``unconstrained.txt``, which lists the unconstrained, false only, freed and unclocked
pins, to ``build/checks/flat/MODE_CORNER``.

Not checked: the typical corner, the partition's own modes (the partition is timed under the top's constraints),
crosstalk, minimum pulse width, and the port budgets themselves, which sign-off judges at each level. The via
resistances of this extraction may differ from sign-off's.

Clock tree
----------

The functional sessions also record the arrival of clk at every clock pin of a rising-edge flop and of every
SRAM, in the top and inside all eight partitions, after the derates are taken off again, so that each figure is
the tree's own delay at the corner. Clock gates are no sinks. The insertion delay is the latest arrival, and the
skew is the latest arrival minus the earliest. The table lists the figures by level: the top's registers, each
partition's registers and each partition's SRAMs. pclk and the clock slew are not checked here.

SLVT share
----------

Every cell of a level's final netlist counts, except fill and tap cells, the SRAMs and the partitions. The
design's share counts the top's cells and eight times the partition's. The threshold flavour is read from the
cell name (``_ASAP7_75t_SL``).

Utilization
-----------

The check reads the COMPONENTS and ROW sections of each DEF, with the cell sizes of the kit's LEF and the
partition's abstract. The core is the box of the rows. Fill and decap cells do not count, and taps do.

================  ==========================================================================================
Figure            Definition
================  ==========================================================================================
with macros       cells, taps and macros over the core, as the plan sizes the partition
cells/rows        cells and taps over the area of the rows
================  ==========================================================================================

The partition is sized for 63% at the floorplan, and the flow reference holds the placed partition to 70%, so
every stage of the partition is held to 70%. The project states no utilization limit for the top, whose core
is mostly partitions, so the top's figures are reported only.

Clamps
------

Every output of a partition must pass a clamp before it reaches any cell of the top. The RTL's clamps (sre_iso)
are AND2 cells of the kit, ``u_isoN.gen_clamp[i].u_and``, with the partition output on A and the clamp enable on
B. The check reads the top's final netlist and the partition's ports, joins nets that an assign connects, and
requires of each net that a u_partN output drives:

- every load is pin A of an AND2 named ``u_isoN.gen_clamp[i].u_and``, with N the partition's number, and
  nothing else (no other cell, no port and no other partition);
- pin B of that clamp is driven from ``u_isoN.open_q`` or ``u_isoN.open_spine_q`` through buffers and
  inverters only.

An output with no load, or with no net, is listed and passes, because no cell on VDD reads it. sp_busy is such an
output: the top sends its commands from its own sequence and does not read it, and synthesis removed its clamp. Every cell of the top is taken to be on VDD,
since the top's standard cells form one domain. The supply of each cell and the polarity of the enable are not
read, and the function of the clamps is left to the equivalence check.

Pending misses
--------------

A miss is listed in ``signoff/own_pending``, apart from the sign-off command's list, under a key ``CHECK/ITEM``
with ``*`` allowed, and its figure and reason after it, for example ``flat-timing/func/SS/setup``. The checks are ``flat-timing``,
``clock-tree``, ``vt-share``, ``utilization`` and ``clamps``. A listed miss leaves its check OPEN. A row of one of
these checks under which nothing fails fails that check, so that a row is removed once its miss is gone.

Bad inputs
----------

``make own-checks-demos`` runs each check on a faulty input against an empty pending list. A demo holds only if
the check fails and names the fault, because the design's own misses also fail an empty list.

==================  ===================================================================  ====================
Demo                Fault                                                                Failing item
==================  ===================================================================  ====================
flat_missing        the top's DEF does not exist                                         the check stops
flat_period         clk at 450 ps in a copy of the functional constraints                setup
flat_unconstrained  the same copy without the output delays of frz_req                   unconstrained
flat_unmatched      the same copy names a port frz_none                                  constraints
flat_gates_held     shift at SS with every clock gate as the mode holds it               unclocked
                    (CHECKS_OPEN_GATES=0)
clock_weak_tree     the H-tree buffer clock_h_w_w_1_buffer made an HB4xp67               skew
clock_slow_root     the clock root buffer made an HB1xp67                                insertion
vt_slvt             every RVT cell of the partition replaced by its SLVT twin            vt-share/sre_part
vt_missing          the partition netlist does not exist                                 the check stops
utilization_rows    the partition's rows cut to the lower two thirds of the core         utilization/sre_part
clamp_removed       u_iso6.gen_clamp[0].u_and taken out, its input joined to its output  clamps/u_part6
==================  ===================================================================  ====================

The first four flat demos share one session, on a copy of the top's netlist with the weak H-tree buffer.
flat_gates_held runs a shift session of its own and shows the miss that the flat shift sessions had before the
gates were freed, with 79,508 of the 84,637 registers unclocked and 151,052 endpoints unconstrained, 79,597 of
them on registers (run C05). It fails on unconstrained as well.

The demo clock_weak_tree ran when the design still missed the skew limit (runs C01 to C04), so it shows the
figure move (260.1 to 306.7 ps at SS, with partitions 0 and 4 about 83 ps later) rather than a pass turning into
a failure. It has not run on the layouts of run C06, whose skew passes. clock_slow_root fails an item that the
design passes.

Results
-------

The figures are those of run C06 (runs, checks 06), on the final top of run T17 (flow of d7f8c36, RTL 6b24a9d)
and the partition's final layout of run 17, the layouts of the sign-off runs 17 and T18. Slacks are in ps.

=======  ======  ======  =====  ==========  =========  ==========================  =============  ==========
Mode     Corner  Setup   Hold   Port setup  Port hold  Registers (unclocked)       Unconstrained  Open gates
=======  ======  ======  =====  ==========  =========  ==========================  =============  ==========
func     SS      +14.1   +37.0  +23.2       +12.1      84,640 (0)                  0 (80 false)   0
func     FF      +298.6  +12.9  +153.1      +4.3       84,640 (0)                  0 (80 false)   0
snapoff  SS      +14.1   +37.0  +23.2       +12.1      84,640 (0)                  0 (80 false)   0
snapoff  FF      +298.6  +12.9  +153.1      +4.3       84,640 (0)                  0 (80 false)   0
shift    SS      +354.0  +37.0  +270.9      +32.2      84,640 (0)                  0              78
shift    FF      +485.2  +12.9  +435.1      +12.4      84,640 (0)                  0              78
=======  ======  ======  =====  ==========  =========  ==========================  =============  ==========

check_setup found nothing else in any of these sessions. Every register of both levels is clocked in shift, the
partitions' registers behind their gates included. The worst setup in func, +14.1 ps at SS, is a buffer pop of the
merger (u_merge.gen_buffer[3].next_mirror_q[91]), the worst port hold, +4.3 ps at FF, mem_rd_valid into the
splitter's receive count, and the worst hold between registers, +12.9 ps at FF, a scan input of a partition's
FIFO (u_part1/u_fifo.in_data_q[29]).

Insertion delay and skew of clk at the 84,342 flop and SRAM clock pins, in ps:

======  =========  =====  ============================================
Corner  Insertion  Skew   Earliest sink
======  =========  =====  ============================================
SS      517.8      103.3  u_part0/u_ckpt.u_bank_a_hi.u_ram/clk, 414.5
FF      341.5      72.4   u_part0/u_fifo.u_ram_lo.u_ram/clk, 269.1
======  =========  =====  ============================================

No register is clocked early. The SRAMs are clocked 30 to 50 ps before their partition's registers on purpose,
and they and the merger's latest entry registers set the skew. The arrivals by level:

==================================  ==============  ==============  ==============  ==============
Level                               Registers (SS)  SRAMs (SS)      Registers (FF)  SRAMs (FF)
==================================  ==============  ==============  ==============  ==============
top                                 450.3 to 517.8  none            292.0 to 341.5  none
u_part0, u_part1, u_part4, u_part5  443.7 to 469.4  414.5 to 424.9  283.5 to 307.4  269.1 to 284.9
u_part2, u_part3, u_part6, u_part7  447.6 to 472.4  418.4 to 428.0  285.8 to 309.5  271.3 to 287.0
==================================  ==============  ==============  ==============  ==============

=============================  =======  ====  =====  =====
Level                          Cells    SLVT  Share  Limit
=============================  =======  ====  =====  =====
sre_part                       41,307   0     0.00%  25%
sre_top                        75,108   0     0.00%  25%
design (top and 8 partitions)  405,564  0     0.00%  25%
=============================  =======  ====  =====  =====

========  =========  ===========  ==========  ===========
Level     Stage      With macros  Cells/rows  Limit
========  =========  ===========  ==========  ===========
sre_part  floorplan  63.5%        54.9%       70%
sre_part  placed     64.8%        56.8%       70%
sre_part  final      66.1%        58.7%       70%
sre_top   placed     73.8%        17.1%       none stated
sre_top   final      75.0%        21.3%       none stated
========  =========  ===========  ==========  ===========

The clamp check passes on the top's final netlist: in each partition all 306 outputs reach their clamp alone.
