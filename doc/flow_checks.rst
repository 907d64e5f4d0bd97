Flow checks
===========

Each level's layout flow leaves reports and logs of its last routed stage. The flow gate,
scripts/check_flow.py, reads them after the flow and fails on eight classes of finding: an untimed endpoint, a
constraint that matches nothing, an illegal macro placement, an open supply, an unrouted net, a router
violation, a negative slack that signoff/pending does not list and, in the partition, an SRAM clock pin that is
not hung off the tree. It reads what the flow wrote and runs no
timing or layout tool of its own. A report that is missing, older than the stage's database or not understood
is a finding too, so a gate that cannot read its inputs fails.

===============  ===========================================================  ====================================
Class            Finding                                                      Read from
===============  ===========================================================  ====================================
slack            setup WNS, TNS or hold WNS below zero, at any corner,        STAGE.rpt, and 6_route_fast.rpt at
                 and no row LEVEL:slack in signoff/pending                    the top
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
macro_clocks     in the partition, fewer SRAM clock pins than six with an      ROUTE_clock.rpt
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
figures where the session has several corners. A negative one is a finding unless signoff/pending has a row for
the level's slack check (``sre_top:slack``, for example), in which case the gate prints the figures as listed.
The gate does not compare the figures with those that the row gives. Flat timing across the hierarchy, clock
insertion and skew, and the share of SLVT cells are judged by other checks.

Output
------

Every finding is one line in the form of signoff/pending, level and class, then the reason. Classes without a
finding get a comment line that starts with ``#``. The last line counts the findings, and the exit code is 1 if
there is any. An example from the top's routed stage, with long lines wrapped:

::

  # sre_top:slack            wns_ps -48.3 (6_route.rpt), tns_ps -197.3 (6_route.rpt), hold_wns_ps -9.3
                             (6_route_fast.rpt), listed in signoff/pending
  sre_top:unconstrained    14769 untimed endpoints reached from scan_en, which has no input delay, first
                           u_apb_regs.irq_en_q$_SDFFE_PP0P_/SE (6_route_checks.rpt)
  flow-check sre_top: 1 findings, FAIL

Targets
-------

=================  ==========================================================================================
Target             Work
=================  ==========================================================================================
flow-check-part    figures of the partition's final stage, then the gate on its reports and logs
flow-check-top     figures of the top's 6_route stage, then the gate on its reports and logs
flow-check-demos   the gate on thirteen bad inputs made from the partition's final stage, each of which must fail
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
must fail on its own class, and the target fails otherwise.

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

The class macro_clocks was added later and run by hand on a copy of the partition's build with the layout of run 15,
which run 16 signed off (GDS sha256 834c37e1...): six SRAM clock pins 34.8 to 42.7 ps early in 6_eco_clock.rpt, no
finding, and all thirteen bad inputs failed on their class. With the pins left on the net (the planted fault
sram_clock_on_macro_tree, the flow run again from the floorplan) the gate found "0 of 6 SRAM clock pins hung off the
tree", and nothing else, since the final timing stayed at +17.0 ps of setup and +11.2 ps of hold and the pins
arrived 1.5 to 5.8 ps after the registers' mean.

Limits
------

- An unrouted net is one without any wire. A net whose wire misses one of its pins is not found here.
- Router violations are those of the router's own report after detailed routing. Antenna, density and the
  sign-off's design rule checks are not read.
- Limit violators (slew, capacitance, fanout) in the stage reports are not read.
- A row in signoff/pending waives all negative slack of its level, whatever figures the row gives.
- Endpoints counted as excepted are not checked further. A false path written from an input port hides every
  endpoint behind it.
