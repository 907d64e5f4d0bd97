Release trial R01: make release from a clean checkout of 629524e
================================================================

``make release SIGNOFF_PART_JOBS=6 SIGNOFF_PART_CPUS=9-14`` in a fresh worktree of commit 629524e, with build/ a
link to an empty folder under /var/cache, started at 00:37 beside the top's whole sign-off T22 on the same commit
(runs, top 22). It was stopped at 02:27, once the partition's release run had failed, because the top's levels
check reads that run and would have failed too.

Layouts
-------

Both layouts were built again from synthesis and repeat the working build's byte for byte:

::

  build/sre_part/final.gds  sha256 5978cc0ea54631a2...  (run 17)
  build/sre_top/final.gds   sha256 5996d3a648b42c45...  (run T22)
  build/sre_part/sre_part_ff.lib equal to the working build's

The partition took about 17 minutes from synthesis to its views and the top 14 minutes to its GDS, beside the
sign-off T22.

Partition, ``signoff run signoff/sre_part.toml --release -j 6``
----------------------------------------------------------------

4,471 s. 29 checks passed, among them slack (+9.9 ps setup at SS, +12.5 ps hold at FF), drc, lvs, ir, gatesim,
mutants, coverage and record; faults failed:

::

  ERROR faults       3 of 4 items passed, 782 s
          error sram_clock_on_macro_tree: the command prints 'sre_part:macro_clocks' without the fault too
  SIGNOFF FAIL sre_part (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The release-only fault looked for the words 'sre_part:macro_clocks', which the flow gate prints on the copy
without the fault as well, in its passing note ``# sre_part:macro_clocks  6 SRAM clock pins 32.2 to 41.1 ps
before the registers' mean arrival``. With the fault the flow gate's finding reads '0 of 6 SRAM clock pins hung
off the tree'. The fault now looks for 'of 6 SRAM clock pins hung off the tree'. A run of the faults alone,
from a copy of the configuration in which this fault was not release-only (the sign-off refuses --only with
--release), passed 4 of 4 in 1,003 s.

A second fault of the make files
--------------------------------

After the partition's run, ``make signoff-top`` laid the top out again from synthesis. The top's stamps take the
partition's views by content, and make expanded that content when it read the make files: in the one call of
``make release`` that built both levels from an empty build, the views did not exist yet, so the top's stamps
held the hash of nothing, and the next call found them changed. The top was built again to the same GDS. The
stamps now read the views' content when their recipe runs, after the partition's targets of the same call.

Not run
-------

The top's release run did not start. Its five faults were run alone in the same way as the partition's, from a
copy of the configuration in which none is release-only, on the same build: the two release-only faults
(frz_req_no_reset and scan_chain_across_clocks) failed on the copy without the fault, because the scan tracer
found no placed partition netlist (build/sre_part/3_place.v) in it. Both now name that file under needs, and
the next run of all five passed 5 of 5 in 360 s. The release-only faults of both levels have not yet run in a
release run.

R02: the partition's release run on dbfad92
-------------------------------------------

The same worktree, checked out at dbfad92 (the mended faults and stamps; no input of the partition's layout
changed, so make found nothing to do), ran ``taskset -c 8-14 signoff run signoff/sre_part.toml --release -j 6
--out build/release_part`` from 04:22 to 05:06 (44 min):

::

  PASS  faults       4 of 4 items passed, 571 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sre_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The partition passes its release bars on that commit, its release-only fault included. The top's release run has
not run; release 1.0 is not made.
