Partition run 20: the mended ABORT rule, laid out and signed off
=================================================================

Run 20 lays out the partition on the RTL of 532a71b, in which ABORT never starts a command and only an accepted
command raises sp_busy (Interface, section Partition ports). Nothing else of the partition changed, and its flow is
that of run 17. ``make final-part gds-part abstract-part`` took about 5 minutes from an empty build on CPUs 4 to 7
with four threads.

Layout
------

=========  ========  ========  =================================================
Stage      WNS, SS   Hold      Note
=========  ========  ========  =================================================
3_place    +32.6     +3.3
4_cts      +9.8      +6.4      156 cells in the cones of coded_low_count kept
5_grt      +3.9      +10.5
6_route    +17.8     -0.1      hold at FF before the ECO
6_eco      +17.7     +11.9     at FF
final      +17.7     +11.9     router violations 0
=========  ========  ========  =================================================

Synthesis gave 36,409 cells, 8,727 of them registers (run 17: 36,554). final.gds sha256 3b3013d8350...; the
timing views of the three corners were written in a session each. Against run 17's views, the worst hold
requirement on rb_rdata at FF is 86.1 ps (88.1) and on the spine inputs 89.2 ps (89.4), and the worst setup
requirement on rb_rdata at SS is -30.2 ps (-25.2).

Sign-off
--------

The whole sign-off on this layout, on commit ed94c93 with eight jobs on CPUs 0 to 7, ended SIGNOFF FAIL after
about 30 minutes: 28 checks passed and rtl failed.

::

  FAIL  rtl          5 of 6 items passed, 1196 s
        fail registers: 1944 of 8804 registers' next states differ from the RTL: u_encoder.entries[0][100], ...
        note: 4 registers of the RTL have no partner: u_encoder.coded_low_count[15], u_encoder.coded_low_count[11],
        u_encoder.coded_low_count[7], u_encoder.coded_low_count[3]
        note: 4 registers of the final netlist have no partner: u_encoder.coded_low_count[0][3], ...
        note: every difference comes through those registers

Its slack check read +18.5 ps setup at SS and +11.4 ps hold, the worst at TT (a run of the slack and electrical
groups alone, before the whole run, read the same), and its ir check 0.224% on VDD_SNAP. The four are the equal copies of bit 3 of the encoder's count, whose
cones have kept their synthesized logic from the clock tree on since run 17. The same check passes 7 of 7 on the
layout of run 17, built again from its commit, with the same sign-off command, so the pairing depends on the
layout. The equivalence run on the final netlist of run 20 (lec-part with LEC_PART_STAGE=final) ended EQUIVALENT,
exit 0, in 9 s. The configuration lists u_encoder.coded_low_count under [[retimed]] again (6e2662d), with that
proof as its reason.

Sign-off runs 21 and 22
-----------------------

Run 21, the whole recorded sign-off on commit 6e2662d with five jobs beside a run of the top, ended SIGNOFF PASS
with 29 checks after 52 minutes. Run 22 is the same layout's whole recorded sign-off on commit bc26549, started by
``make signoff`` from the build that held run 20's layout, with seven jobs on CPUs 0 to 6 beside the top's layout of
run T27. It ended after 30 min 23 s:

::

  PASS  slack        36 of 36 items passed, 448 s
  PASS  coverage     3 of 3 items passed, 1012 s
        note: lines: 99.6% by the design's own bench alone, which is what binds at a release
        note: branches: 99.2% by the design's own bench alone, which is what binds at a release
  PASS  drc          3 of 3 items passed, 1242 s
        note: the deck ran on 38 of the die's 187 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1366 s
  PASS  rtl          7 of 7 items passed, 1564 s
  PASS  faults       3 of 3 items passed, 248 s
  figures: ... power_mw=47.233 period_ns=0.666 setup_slack_ns=0.018469 hold_slack_ns=0.011363 ...
  SIGNOFF PASS sre_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both runs read setup +18.5 ps at SS, hold +11.4 ps, a static drop of 0.21% on VDD_SNAP and 0.22% on VSS, line and
branch coverage of 99.6% and 99.2%, and mutants 2 of 2 (93.3% of all mutants killed by the design's own bench,
control 100%). Run 22 wrote the same 17 figures to signoff.csv as run 21, so the file did not change.

Sign-off run 23
---------------

The freeze controller of the top changed (8178e3a) and the power run of the top's bench gained a sweep (b0d33a7).
The partition's sign-off runs that bench and reads every RTL file, so the same layout was signed off again: run 23,
``make signoff-part`` on commit 5e48cc5 with four jobs on CPUs 8 to 11, beside the top's layout trials. It ended
SIGNOFF PASS with 29 checks after 46 min 42 s:

::

  PASS  slack        36 of 36 items passed, 1012 s
  PASS  coverage     3 of 3 items passed, 1289 s
        note: lines: 99.6% by the design's own bench alone, which is what binds at a release
        note: branches: 99.2% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed, 1641 s
  PASS  drc          3 of 3 items passed, 2300 s
        note: the deck ran on 38 of the die's 187 windows; --seed draws others
  PASS  rtl          7 of 7 items passed, 2515 s
  PASS  faults       3 of 3 items passed, 277 s
  SIGNOFF PASS sre_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are those of runs 21 and 22: setup +18.5 ps at SS, hold +11.4 ps, 0.21% on VDD_SNAP and 0.22% on VSS,
line and branch coverage of 99.6% and 99.2%, and mutants 2 of 2 (96.7% of all, 93.3% by the design's own bench
alone, control 100%). signoff.csv did not change.
