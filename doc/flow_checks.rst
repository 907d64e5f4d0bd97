Flow checks
===========

Each level's layout flow leaves reports and logs of its last routed stage. The flow gate,
scripts/check_flow.py, reads them after the flow and fails on eight classes of finding: an untimed endpoint, a
constraint that matches nothing, an illegal macro placement, an open supply, an unrouted net, a router
violation, a negative slack beyond the figure that signoff/pending lists and, in the partition, an SRAM clock
pin that is not hung off the tree. It reads what the flow wrote and runs no timing or layout tool of its own. A
report that is missing, older than the stage's database or not understood is a finding too, so a gate that
cannot read its inputs fails.

===============  ===========================================================  ====================================
Class            Finding                                                      Read from
===============  ===========================================================  ====================================
slack            setup WNS, TNS or hold WNS below zero at any corner and      STAGE.rpt, and 6_route_fast.rpt at
                 below the figure of its kind in the row LEVEL:slack of       the top
                 signoff/pending
unconstrained    an endpoint without a timing check, or no clock at all       STAGE_checks.rpt
unmatched        an object of the constraints not found, or an exception      logs of the routed stages
                 left with an empty list
macros           a macro not FIXED or FIRM, outside the core, off the         STAGE_checks.rpt
                 manufacturing grid, or overlapping another macro
supplies         a supply pin on no net, or a supply net whose shapes are     STAGE_checks.rpt
                 not all joined
unrouted         a signal net with two or more pins and no wire               STAGE_checks.rpt
drc              a violation in the router's report, or a detailed route      ROUTE_drc.rpt, logs/ROUTE.log
                 that does not end with zero violations or does not end
macro_clocks     in the partition, fewer SRAM clock pins than six with an     ROUTE_clock.rpt
                 early_ps line, or one outside 30 to 50 ps
report           a file that is missing, stale, cut short or not understood   every file read
===============  ===========================================================  ====================================

The partition's flow takes the SRAM clock pins off the net before the tree is built and hangs each behind a
buffer of its own on a register tree net, 35 to 45 ps before the registers' mean arrival, and the clock report of
each later stage lists them as early_ps lines. With the pins left on the net the tree builder balances them with
the registers instead. The window of the check is wider than the fit by the 5 ps that extraction moved the pins
(run 14).

STAGE is the last routed stage: final for the partition and 6_route for the top, whose final stage is not in
the flow yet. ROUTE is the last stage that ran the detailed router, 6_route at both levels until the partition's 6_eco stage
is in the flow. The stage report is the one that report_stage writes (flow/lib/report.tcl), whose first lines
give wns_ps, tns_ps, hold_wns_ps and the same figures for each corner of the session.

Figures of the stage
--------------------

The stage reports give slack, area and limit violators, but not the other figures. scripts/report_flow_checks.tcl
adds them: its ``report_flow_checks STAGE`` writes reports/STAGE_checks.rpt next to the stage's own report.

===========================  ==================================================================================
Line                         Content
===========================  ==================================================================================
clocks                       clocks defined, so zero shows that the constraints were not read
unconstrained_endpoints      endpoints that check_setup -unconstrained_endpoints lists
excepted_endpoints           those of them whose every start point is an input port with an input delay, so that
                             only a false path from the port leaves them untimed
unused_inputs                input ports in the list, which reach nothing
open_endpoints               the rest, each with one start point, and with a note where that is an input port
                             without an input delay
routed_nets, unrouted_nets   signal nets with two or more pins, with a wire and without one
open_supply_pins             POWER and GROUND pins of instances that are on no net
supply_nets, supply_grid     each supply net, joined or open by check_power_grid
macros, macro_faults         block instances and what is wrong with their placement
===========================  ==================================================================================

Only open_endpoints count as findings. The scan inputs of the top are false paths in its functional constraints,
so the first flop of each top chain and the partitions' scan_in pins are untimed by intent, and they are counted
as excepted.

To be read during the flow, ``report_flow_checks`` is called at the end of the last routed stage, after
report_stage: flow/lib/final.tcl for the partition and flow/sre_top/route.tcl for the top (its final.tcl once
that stage is in the flow). Until then, the make targets write the same report from the stage's saved database
with scripts/flow_checks_stage.tcl, which opens the stage as the stage's own script does. That takes 4 s for the
partition and 13 s for the top (run S03), in build/scan/flow/LEVEL/.

Slack and pending
-----------------

Every figure at the head of each timing report is read: wns_ps, tns_ps and hold_wns_ps, and the per-corner
figures where the session has several corners. A negative one is a finding unless the level's slack row in
signoff/pending (``sre_top:slack``, for example) lists a figure of the same kind that is no better than it. A
row waives a miss down to its own figure and no further. A miss that the layout tool's own timing reports where
the sign-off's slack check passes on the same layout stands under ``flow-check/LEVEL/slack`` instead, a key
without a colon, which the sign-off command leaves to the project, so that the sign-off does not find a row of
its own with nothing failing under it.

The row's reason is free text in the form of the sign-off command's pending list. The gate reads every figure
in it that follows one of the words setup, hold, WNS or TNS and is given in ps or ns, for example ``setup -5.1
ps``, ``hold WNS -2.0 ps`` or ``TNS -0.14 ns``:

==============  ===============================  ===========================================================
Kind            Words before the figure          Report figures it covers
==============  ===============================  ===========================================================
setup           setup, WNS or setup WNS          wns_ps and wns_ps_CORNER
hold            hold or hold WNS                 hold_wns_ps and hold_wns_ps_CORNER
TNS             TNS or setup TNS                 tns_ps
==============  ===============================  ===========================================================

Where a row gives several figures of one kind, the lowest is used. A negative report figure of a kind that the
row does not give is a finding, and so is one below the row's figure. A row from which no figure can be read
is a finding of class report, because it can waive nothing. Flat timing across the hierarchy, clock insertion
and skew, and the share of SLVT cells are judged by other checks.

Output
------

Every finding is one line in the form of signoff/pending, level and class, then the reason. Classes without a
finding get a comment line that starts with ``#``. The last line counts the findings, and the exit code is 1 if
there is any. An example from the bad input slack_over_row (run S04), with long lines wrapped:

::

  sre_part:slack           wns_ps -20 (final.rpt), below the -5 ps that
                           build/scan/flow/demos/slack_over_row/pending lists for setup
  # sre_part:unrouted        41491 signal nets routed
  ...
  flow-check sre_part: 1 findings, FAIL

Targets
-------

=================  ==========================================================================================
Target             Work
=================  ==========================================================================================
flow-check-part    figures of the partition's final stage, then the gate on its reports and logs
flow-check-top     figures of the top's 6_route stage, then the gate on its reports and logs
flow-check-demos   the gate on fifteen bad inputs made from the partition's final stage, each of which must
                   fail, and on one input within its pending row, which must pass
=================  ==========================================================================================

The targets are in mk/flowcheck.mk. They never run a flow stage, and a missing database or report fails them.

=========================  ======================================  ==================================================
Variable                   Default                                 Use
=========================  ======================================  ==================================================
FLOW_CHECK_PART_STAGE      final                                   partition stage whose reports are read
FLOW_CHECK_TOP_STAGE       6_route                                 top stage whose reports are read
FLOW_CHECK_PART_ROUTE      6_route                                 partition stage of the last detailed route
FLOW_CHECK_TOP_ROUTE       6_route                                 top stage of the last detailed route
FLOW_CHECK_PART_TIMING     reports/final.rpt                       timing reports of the partition
FLOW_CHECK_TOP_TIMING      reports/6_route.rpt, 6_route_fast.rpt   timing reports of the top
FLOW_CHECK_PART_LOGS       logs/7_final.log                        logs read besides logs/6_route.log
FLOW_CHECK_PART_CLOCKS     reports/ROUTE_clock.rpt, 6 pins, 30     the clock report, pin count and window of
                           to 50 ps early                          macro_clocks
FLOW_CHECK_TOP_LOGS        logs/6_route_fast.log                   logs read besides logs/6_route.log
FLOW_CHECK_PART_FIGURES    build/scan/flow/sre_part/final_checks   figures report, reports/final_checks.rpt once
                           .rpt                                    the flow writes it
FLOW_CHECK_TOP_FIGURES     build/scan/flow/sre_top/6_route_checks  the same for the top
                           .rpt
FLOW_CHECK_CPUS            13-14                                   cores of the figures run
FLOW_CHECK_THREADS         2                                       threads of the figures run
=========================  ======================================  ==================================================

Bad inputs
----------

``make flow-check-demos`` copies the partition's final reports and logs into build/scan/flow/demos, one folder
for each demo, and makes one fault in each. Five faults are made on the saved database in memory by
scripts/flow_check_faults.tcl before the figures are written, and the others are edits of the copies. Each demo
reads a pending list of its own, empty unless the table gives a row. Each demo must fail on its own class, and
slack_within_row must pass. The target fails otherwise.

=================  ======================================================  ===============
Demo               Fault                                                   Class
=================  ======================================================  ===============
unconstrained      input delay of scan_en removed                          unconstrained
unmatched          a false path to a port that does not exist              unmatched
unrouted           wire of one signal net removed                          unrouted
supply             power pin of one cell disconnected                      supplies
macros             one SRAM moved 0.54 um onto its neighbour               macros
drc                one short added to the router's report                  drc
route_unfinished   route log cut before the end of the detailed route      drc
setup_slack        wns_ps -5.0                                             slack
hold_slack         hold_wns_ps_ff -2.0                                     slack
slack_over_row     wns_ps -20.0, row ``setup -5.0 ps``                     slack
slack_row_unread   wns_ps -20.0, row ``setup misses at the lane inputs``   report
slack_within_row   wns_ps -20.0, row ``setup -25.0 ps``                    none, must pass
grid_open          VSS reported open                                       supplies
figures_missing    no figures report                                       report
report_garbled     hold_wns_ps not a number                                report
macro_clocks       the early_ps line of u_fifo.u_ram_lo removed            macro_clocks
=================  ======================================================  ===============

Results
-------

The record is runs/scan_03_flow_gate.rst. On the partition's final stage (RTL of cb756fe) the gate finds
nothing, both on the stage of 14:20 and on that of 15:36, which follows the new 6_eco stage and was read with
FLOW_CHECK_PART_ROUTE=6_eco. On the top's 6_route stage (RTL of 23016e1) it finds one class: 14,769 endpoints that scan_en reaches
are untimed, because the top's constraints give scan_en no input delay in the mode that the flow times. The
top's negative slack is listed in signoff/pending. All twelve bad inputs fail on their class.

Run S04 ran the gate of e125b56, which reads the figures of a pending row, on the partition's final stage of
15:36, the layout that run 16 signed off, and on the bad inputs made from it. The stage passes with nothing
found (setup +9.5 ps, hold +10.9 ps, 41,491 nets routed, no router violation). Every one of the fourteen bad
inputs fails on its class, and slack_within_row passes:

::

  demo slack_over_row: fails as it must (sre_part:slack           wns_ps -20 (final.rpt), below the -5 ps
    that build/scan/flow/demos/slack_over_row/pending lists for setup)
  demo slack_row_unread: fails as it must (sre_part:report          the row sre_part:slack of
    build/scan/flow/demos/slack_row_unread/pending gives no figure in ps or ns after setup, hold, WNS or TNS,
    so it waives nothing)
  demo slack_within_row: passes as it must (# sre_part:slack           wns_ps -20 (final.rpt), within the
    figures of build/scan/flow/demos/slack_within_row/pending (setup -25 ps))

The top was not read by run S04.

The class macro_clocks was first run by hand, on a gate without the figures of a pending row, on a copy of the
partition's build with the layout of run 15, which run 16 signed off (GDS sha256 834c37e1...). It found six
SRAM clock pins 34.8 to 42.7 ps early in 6_eco_clock.rpt and nothing else, and the twelve bad inputs of that
gate and macro_clocks all failed on their class. With the pins left on the net (the planted fault
sram_clock_on_macro_tree, the flow run again from the floorplan) the gate found "0 of 6 SRAM clock pins hung
off the tree", and nothing else, since the final timing stayed at +17.0 ps of setup and +11.2 ps of hold and
the pins arrived 1.5 to 5.8 ps after the registers' mean.

Run S05 ran the gate with both the figures of a pending row and the class macro_clocks on the partition's final
stage of run 17 (final.gds sha256 5978cc0e...), whose database and reports were written at 10:33. Make checks the
stages behind final.def through stamp files that it writes in the build folder. To leave that build as it was,
final.odb, final.def, the reports final.rpt, 6_eco_drc.rpt and 6_eco_clock.rpt and the logs of 6_route, 6_eco and
7_final were copied with their dates into a scratch folder, which was passed as PART_BUILD. Make was run with
``-o`` on that copy of final.def and with FLOW_CHECK_OUT in scratch as well. The figures run took 4 s on one
thread. The stage passes with nothing found:

::

  # sre_part:slack           no negative slack in final.rpt
  # sre_part:unconstrained   0 untimed endpoints, of which 0 behind false paths from input ports and 0 unused
                             inputs
  # sre_part:unrouted        42073 signal nets routed
  # sre_part:supplies        VDD_SNAP, VSS joined, every supply pin on a net
  # sre_part:macros          6 macros placed legally
  # sre_part:drc             no router violation (6_eco_drc.rpt and 6_eco.log)
  # sre_part:unmatched       every constraint matches, in 6_eco.log, 7_final.log, 6_route.log
  # sre_part:macro_clocks    6 SRAM clock pins 32.2 to 41.1 ps before the registers' mean arrival
  flow-check sre_part: 0 findings, pass

The timing report gives setup +9.6 ps (SS) and hold +12.6 ps (FF). Every one of the fifteen bad inputs fails on
its class, and slack_within_row passes. The demo folder is written as demos/ below, and long lines are wrapped:

::

  demo unconstrained: fails as it must (sre_part:unconstrained   8727 untimed endpoints reached from scan_en,
    which has no input delay, first reset_ckpt$_DFF_P_/SE (final_checks.rpt))
  demo unmatched: fails as it must (sre_part:unmatched       port 'no_such_port' not found. (faults.log))
  demo unrouted: fails as it must (sre_part:unrouted        1 nets without a wire, first _00001_
    (final_checks.rpt))
  demo supply: fails as it must (sre_part:supplies        1 supply pins on no net, first _36832_/VDD
    (final_checks.rpt))
  demo macros: fails as it must (sre_part:macros          u_ckpt.u_bank_a_lo.u_ram outside the core
    (final_checks.rpt))
  demo drc: fails as it must (sre_part:drc             1 router violations in 6_eco_drc.rpt: 1 Short)
  demo route_unfinished: fails as it must (sre_part:drc             demos/route_unfinished/6_eco.log does not
    show a finished detailed route)
  demo setup_slack: fails as it must (sre_part:slack           wns_ps -5 (final.rpt), not listed in
    demos/setup_slack/pending)
  demo hold_slack: fails as it must (sre_part:slack           hold_wns_ps_ff -2 (final.rpt), not listed in
    demos/hold_slack/pending)
  demo slack_over_row: fails as it must (sre_part:slack           wns_ps -20 (final.rpt), below the -5 ps that
    demos/slack_over_row/pending lists for setup)
  demo slack_row_unread: fails as it must (sre_part:report          the row sre_part:slack of
    demos/slack_row_unread/pending gives no figure in ps or ns after setup, hold, WNS or TNS, so it waives
    nothing)
  demo slack_within_row: passes as it must (# sre_part:slack           wns_ps -20 (final.rpt), within the
    figures of demos/slack_within_row/pending (setup -25 ps))
  demo grid_open: fails as it must (sre_part:supplies        the shapes of VSS are not all joined
    (final_checks.rpt))
  demo figures_missing: fails as it must (sre_part:report          demos/figures_missing/final_checks.rpt
    cannot be read (No such file or directory))
  demo report_garbled: fails as it must (sre_part:report          demos/report_garbled/final.rpt has no
    hold_wns_ps)
  demo macro_clocks: fails as it must (sre_part:macro_clocks    5 of 6 SRAM clock pins hung off the tree in
    demos/macro_clocks/6_eco_clock.rpt)

Twelve demos give exactly one finding. Three give two: macros and unmatched give two of their own class, and
slack_row_unread gives a slack finding besides the report finding, because the row it cannot read waives
nothing. The top was not read by run S05.

Run S07 ran the gate by hand on the top's final stage of run T17 (flow of 4a077e0, GDS sha256 f6c87ba1...),
whose own timing ends at setup -1.4 ps and TNS -2.4 ps at SS, with two pending lists of one row each under the
key flow-check/sre_top/slack. A row at setup -1.0 ps fails and one at -1.4 ps passes:

::

  sre_top:slack            wns_ps -1.4 (final.rpt), below the -1 ps that /tmp/pend_bad lists for setup
  flow-check sre_top: 1 findings, FAIL
  flow-check sre_top: 0 findings, pass

Limits
------

- An unrouted net is one without any wire. A net whose wire misses one of its pins is not found here.
- Router violations are those of the router's own report after detailed routing. Antenna, density and the
  sign-off's design rule checks are not read.
- Limit violators (slew, capacitance, fanout) in the stage reports are not read.
- A row's figure of a kind holds for every corner and mode of its level, so a row that names a setup miss at
  SS also waives one as large at FF.
- A figure written before its word (``+8.4 ps setup``) is not read.
- The slack bad inputs edit wns_ps alone and leave tns_ps at 0.0, so they do not show a TNS figure judged.
- Endpoints counted as excepted are not checked further. A false path written from an input port hides every
  endpoint behind it.
