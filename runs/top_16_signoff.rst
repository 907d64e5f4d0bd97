Top run 16: whole sign-off of the layout with decap fill
=========================================================

The recorded run (``signoff run signoff/sre_top.toml --record -j 14``) started at 05:50 on commit 5c48757, the
layout of run T15: the routed and repaired top of run T12 with decap cells in its empty rows (GDS sha256
f402c238..., built by make in main's build folder), and the partition's run 16. signoff/pending was empty. The
sign-off exported a database of 171 MB (448 MB in run T13) and ran up to six timing sessions at once, so the nine
timing runs took from 05:52 to 06:10, against 80 minutes one after another in run T13.

These checks passed, in the order in which they reported:

::

  PASS  lock, size, design, structure, bench, placement, coverage, crossings, equiv, rtl
  PASS  grid         9 of 9 items passed, 1006 s
  PASS  macros       7 of 7 items passed, 1079 s
  PASS  gatesim      24 of 24 items passed, 1130 s
  PASS  mutants      3 of 3 items passed, 1193 s
  PASS  parasitics   3 of 3 items passed, 1229 s
  PASS  electrical   19 of 19 items passed, 1233 s
  PASS  slack        54 of 54 items passed, 1250 s
  PASS  corners      14 of 14 items passed, 1253 s
  PASS  power        4 of 4 items passed, 1403 s
  PASS  lvs          7 of 7 items passed, 2156 s
  PASS  ir           3 of 3 items passed, 2709 s
  PASS  routing      6 of 6 items passed, 4335 s
  PASS  drc          3 of 3 items passed, 6621 s
          note: the deck ran on 423 of the die's 2112 windows; --seed draws others
          note: 703793 markers lie in 18 rules that stock blocks break too, and are not judged

The worst slacks, read from the run's setup and hold reports, are those of run T13 to 0.1 ps:

==========  ==================================  ===================================================
Mode        Worst setup at SS, FF, TT (ps)      Worst hold at SS, FF, TT (ps)
==========  ==================================  ===================================================
func        +1.6, +134.4, +90.8                 +32.1, +6.1, +17.7
snapoff     +1.6, +134.4, +90.8                 +32.1, +6.1, +17.7
shift       +275.9, +438.1, +380.4              +32.1, +6.1, +17.7
==========  ==================================  ===================================================

drc found the same 703,793 markers of stock rules as in run T13, so the decaps added none, and no other rule.
The static drop at the workload's power is 1.64% on VDD_SNAP, 0.83% on VDD and 0.98% on VSS, with the bump
points of signoff/sre_top_bumps.toml as the sources. The router's rule check first reported markers along tile
edges in three of its seven strips, and none of them stood again at the other two tile sizes, so routing passed
with 0 violations.

Constraint audits and the end of the run
----------------------------------------

The audits of the three modes, which the sdc, constrained, exceptions and clocks checks read, began at 06:10 and
06:13 and ran side by side, each in one OpenROAD session on one core. Each traces the paths from or to every one
of the 3,061 ports, once with the path exceptions held back and once with them. The audits of func and shift
ended at 07:59, after 1 h 49 min and 1 h 46 min, and that of snapoff at 09:05 (its length is explained below).
The run ended at 09:15, after 3 h 25 min:

::

  PASS  exceptions   3 of 3 items passed, 11710 s
  PASS  clocks       24 of 24 items passed, 11711 s
  PASS  constrained  26 of 26 items passed, 11712 s
          note: timed by set_max_delay alone, with no port budget: prst_n, pwr_snap_en, pwr_snap_good, rst_n
  PASS  sdc          30 of 30 items passed, 11723 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=43201 die_area_um2=2.0363e+05 cell_area_um2=11663 wire_length_um=8.7605e+05
    power_mw=399.63 period_ns=0.666 setup_slack_ns=0.001607 hold_slack_ns=0.006115 timed_endpoints=93932
    exceptions=24 excepted_endpoints=1444 max_delays_ns=2.6
  SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

All 24 exceptions have a written reason and match paths. The registers at the clk ports lie within 28.1 ps of the
mean arrival at every corner (limit 33.3 ps, 854 port registers in func), and the worst clock slew at TT is
45.8 ps (limit 60 ps). The sign-off's own clock skew figure over the top's registers and the partition pins is
257.4 ps, which it reports and does not judge; the project's flat check holds the skew over every flop and SRAM
to 120 ps and leaves it open (run C04).

The 39 inputs that report.json lists (the partition's GDS, LEF and timing views, the top's final DEF, GDS and
synthesized netlist, the three constraint files, the design file, the RTL and the testbench) have the same
content in the commit that adds the run's figures to runs/signoff.csv. signoff/pending is empty there again, as
at the start of the run.

Length of the snapoff audit
---------------------------

The audit's log gives no time for either pass, so its searches were timed afterwards in OpenROAD sessions of one
thread on this run's SS inputs: the sign-off's exported database, SS.spef, the SS Liberty and the partition's SS
view. A session reads a mode's constraints with the path exceptions held back, times ``find_timing_paths
-path_delay min_max`` from every tenth input and to every tenth output (308 ports), then applies the exceptions and
times the same searches again. The two modes ran side by side, as the audits did:

=========================================  ==========  ==========
Searches                                   func        snapoff
=========================================  ==========  ==========
308 ports, path exceptions held back       291 s       593 s
308 ports, with the path exceptions        280 s       597 s
one of the 142 inputs, mean of each pass   2.1, 2.0 s  4.2, 4.2 s
one output, longest                        20 ms       22 ms
=========================================  ==========  ==========

snapoff is slower in both passes, and the difference lies in the 1,406 searches from inputs. Such a search spends
nearly all of its time in the timer's visit of every endpoint and every path stored there, and in snapoff about
half of it in the test of whether an endpoint pin enables a clock gate, which walks the pin's arcs. The endpoints
after a whole timing at SS:

=========================================  ======================  ======================
Endpoints                                  func                    snapoff
=========================================  ======================  ======================
register and clock gate pins               29,520 (545,489 paths)  24,866 (492,171 paths)
partition pins                             2,200 (11,590)          2,200 (11,590)
ports                                      1,655 (8,912)           439 (1,756)
inputs of combinational cells              12 (374)                4,331 (334,584)
=========================================  ======================  ======================

With the clamps closed, the clamps' own data inputs reach nothing, and the AND terms that the clamped words feed in
the merger's multiplexers (AO332, AO221, OA332 and AO222 cells) are 0 as well, so that their other inputs, mostly
word selects, reach no register. The timer counts each such input as an endpoint of its own: the 2,448 clamp inputs
with 9,792 paths, and 1,883 inputs behind them with 324,792, about 200 at each select. Every search from an input
visits them. The case analysis is right, since those selects cannot reach a register while the data is clamped.

set_disable_timing on the 4,328 of them whose every arc the constants hold off left every endpoint slack, the
endpoint count and the path count as they were, because it turns off the pin's cell arcs and not the net arc into
it. The clamps' A to Y arcs disabled in place of the case analysis change what snapoff times (998 endpoint setup
slacks and 267 hold slacks differ, the worst ones do not) and the meaning of the clamp constraint. Neither is
committed, and no change of the constraints is known that removes these endpoints and keeps snapoff's timing.

Times on this machine vary with its load by up to 40%, so the figures above come from sessions side by side. In one
session that switched between the modes, the same 41 input searches took 80.6 s, 111.0 s and 78.2 s in func and
167.5 s in snapoff. Not checked: the time of each pass of the audit itself, whether the clamp arcs' variant
shortens the searches (its one session was within that spread), and any corner but SS, the only one that the audits
run.

