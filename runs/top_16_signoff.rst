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

Constraint audits
-----------------

The audits of the three modes, which the sdc, constrained, exceptions and clocks checks read, began at 06:10 and
06:13 and ran side by side, each in one OpenROAD session on one core. Each traces the paths from or to every one
of the 3,061 ports, once with the path exceptions held back and once with them. The audits of func and shift
ended at 07:59, after 1 h 49 min and 1 h 46 min. The audit of snapoff, whose second pass went more slowly (the reason
was not looked into), had traced 1,052 of its 1,845 port paths of the second pass at 08:34,
about 17 a minute, so those four checks had not reported when this record was written.
