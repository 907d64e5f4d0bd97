Top run T04: early sign-off, structure and crossings on the placed top
======================================================================

``signoff run signoff/sre_top.toml --early`` was run on the placed top (``make early-top``) with the partition's
early abstract, in every mode (func, snapoff, shift) and corner. On the first placement with stitched chains
(commit 85f291d) one check failed, because the pending row that the early run had needed while the chains were
unstitched no longer had anything under it:

::

  FAIL  exceptions   3 of 4 items passed, 165 s
          fail pending/paths: nothing fails under the pending row early/sre_top:exceptions:paths: remove the row

The row was removed. The run on the placement of commit bec6d33 passes all that an early run judges:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 30 s
  PASS  exceptions   3 of 3 items passed, 1991 s
  PASS  constrained  26 of 26 items passed, 1993 s
  PASS  sdc          30 of 30 items passed, 1999 s
  SIGNOFF PARTIAL sre_top (not signed off): 5 passed

The checks structure and crossings need a final netlist, so they were run on the same placement with
``--only crossings,structure -D top=build/sre_top/head -D layout=3_place``. The first run found three faults:

==========================================================  ===================================================
Finding                                                     Fix
==========================================================  ===================================================
apb_pwdata[31:24] unread                                    listed under [[allow]]: no register has a writable
                                                            field above bit 23
64 crossings from scan_in to u_part*.scan_in in func and    listed as scheme "other": scan_en holds the
snapoff, where the scan inputs are not timed                partitions' scan multiplexers outside shift
the shift-mode entry for rst_n and prst_n matched nothing   removed: sign-off does not search the shift mode
==========================================================  ===================================================

With those, both checks pass on the placed top (their pending rows stay, since final.def does not exist yet).
The reset crossings of rst_n and prst_n are judged as scheme "reset" and pass.

Not checked here: the early run's slack is not judged, the partition's views have ideal clocks, and the shift mode
is not searched for crossings. The 1,991 s of the second run came from four other sign-off and layout runs on the
machine at the same time; the first took 165 s.
