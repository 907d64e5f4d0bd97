Partition run 18: whole sign-off on the changed RTL, and a release trial
=======================================================================

The partition's report lists every RTL file among its inputs, so the merger's change at 8f4f12d made run 17 stale
for the top's levels check (run T20). Its layout, views and GDS (sha256 5978cc0e...) did not change.

Release trial: ``signoff run signoff/sre_part.toml --release -j 8 --out build/signoff-release-part`` on commit
f158f7e, 30 minutes on CPUs 2 to 13, beside the top's audits. 29 checks passed, with the release bars: bench 15 of
15 without the extra benches, coverage and mutants on the design's own bench alone. The faults check ended in ERROR
on the release-only fault sram_clock_on_macro_tree: in the copy without the fault the flow gate found no
build/sre_part/final.odb, because the copies of a project over 3 GB leave out large built files. That fault now
names the files it needs (86aacba); the trial was not run again.

Run 18: ``signoff run signoff/sre_part.toml --record -j 8`` on commit 86aacba, on CPUs 0 to 7, from 20:05, 31
minutes: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and record not applicable).

::

  setup  +9.9 ps at SS      hold  +12.5 ps at FF      power  47.11 mW
  faults 3 of 3 (the release-only fault not planted)

Its figures equal run 17's, as the layout is the same.
