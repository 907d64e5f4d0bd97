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
ended at 07:59, after 1 h 49 min and 1 h 46 min, and that of snapoff, whose second pass went more slowly (the
reason was not looked into), at 09:05. The run ended at 09:15, after 3 h 25 min:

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
