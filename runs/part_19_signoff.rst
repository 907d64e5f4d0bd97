Partition run 19: whole sign-off in a clean checkout of 629524e
===============================================================

``taskset -c 0-7 signoff run signoff/sre_part.toml --record -j 8`` in a fresh worktree of commit 629524e, whose
build/ the release trial R01 had made from empty (partition GDS sha256 5978cc0e..., the layout of run 17), from
03:40 to 04:19 (39 min, beside the own checks' last steps, the hand-off build and a fresh-clone test run). It
ended SIGNOFF PASS:

::

  PASS  lock, placement, size, structure, design (14 of 14), parasitics, electrical (13 of 13), corners,
        slack (36 of 36), lvs, grid, equiv, crossings, bench (15 of 15), macros, routing, coverage, exceptions,
        constrained (19 of 19), clocks (10 of 10), sdc (20 of 20), power, drc, rtl (7 of 7), gatesim (24 of 24),
        ir, mutants, goals, faults (3 of 3)
  SIGNOFF PASS sre_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  setup +9.9 ps at SS, hold +12.5 ps at FF, power 47.11 mW, synthesis 36,554 cells

Its figures equal run 18's, so runs/signoff.csv did not change. With the top's whole sign-off T22 on the same
commit, both levels end SIGNOFF PASS on 629524e. The release-only fault was not run, since this is no release
run (release trial R01).
