Top run 13: whole sign-off of the T12 layout
============================================

The recorded run (``signoff run signoff/sre_top.toml --record -j 14``) started at 03:05 on commit 8ad61ef, the
layout of run T12 (flow 1df16a8, GDS sha256 4fe545d8...) and the partition's run 16, with nothing else heavy on
the machine. signoff/pending was empty. It was stopped at 05:49, 2 h 44 min in, and wrote no report.json and no
row of runs/signoff.csv. Every check that reported passed:

::

  PASS  lock, size, structure, design, bench, equiv, coverage, rtl, mutants
  PASS  gatesim      24 of 24 items passed, 538 s
  PASS  placement    4 of 4 items passed, 979 s
  PASS  lvs          7 of 7 items passed, 1843 s
  PASS  grid         9 of 9 items passed, 2398 s
  PASS  crossings    10 of 10 items passed, 2924 s
  PASS  drc          3 of 3 items passed, 4892 s
          note: the deck ran on 423 of the die's 2112 windows; --seed draws others
          note: 703793 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  macros       7 of 7 items passed, 6591 s
  PASS  power        4 of 4 items passed, 6980 s
  PASS  parasitics   3 of 3 items passed, 8123 s
  PASS  electrical   19 of 19 items passed, 8124 s
  PASS  slack        54 of 54 items passed, 8128 s
  PASS  corners      14 of 14 items passed, 8128 s

The worst slacks, read from the run's setup and hold reports of each mode and corner:

==========  ==================================  ===================================================
Mode        Worst setup at SS, FF, TT (ps)      Worst hold at SS, FF, TT (ps)
==========  ==================================  ===================================================
func        +1.6, +134.4, +90.8                 +32.1, +6.1, +17.7
snapoff     +1.6, +134.4, +90.8                 +32.1, +6.1, +17.7
shift       +275.9, +438.1, +380.4              +32.1, +6.1, +17.7
==========  ==================================  ===================================================

The worst hold end is again u_split.gen_beat[0].data_q[85] from mem_rd_data[85].

A run of ``--only bench,levels,goals`` on the same tree (its own output folder, 05:35) passed all three: levels
found the partition's run 16 passed on this GDS and RTL, and both goals (569 and 2,340 cycles) are met.

Why it was stopped
------------------

The sign-off sizes each OpenROAD session's memory from the database it reads. The top's database held
1,687,170 instances, 1.63 million of them 0.108 and 0.054 um fillers in the empty rows, and the sign-off's own
export of it was 448 MB. Against 80% of the machine's 47 GB that left room for one session at a time, although
the sessions used about 3 GB each and the sign-off itself about 16 GB. So the nine timing runs took 80 minutes
one after another, and the constraint audit of func at SS, which began at 05:24, had traced 1,259 of its 3,061
ports in its first pass after 23 minutes. The audits of the three modes would have ended after 12:00, and the
router's rule check (seven strips of 17 um tiles, then each strip again at 21.3 and 13.1 um because the first
pass reported 89 markers at tile edges) waited for the same memory. routing, clocks, ir on VSS, sdc,
constrained and exceptions had not reported. ir on every net passed on this layout in run T12.

The fix is in the layout: the top's final stage now fills the empty rows with decap cells before the fillers
(run T15), which brings the database to 435,963 instances and lets the sign-off run several sessions at once.
The whole sign-off went on as run T16 on that layout.
