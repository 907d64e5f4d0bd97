Top runs 28 to 31: layouts of the freeze controller's mend
============================================================

Runs T28 to T31 lay out the top on the RTL of 8178e3a, in which the freeze controller no longer lets the top's
finishing shifts run after frz_req has fallen (a loss of SNAP that reaches it in the cycle in which an operation
ends cuts nothing, and INVALIDATE under an abort waits for the lanes' 512 shifts). Only sre_freeze changed, so the
partition's layout (run 20) stands. The top was synthesized again, and the new netlist has 42,196 cells against
43,423 for T27's, so every stage of the top was laid out again. Each run took about 20 minutes from synthesis on
four CPUs with four threads, the ECO trials about 12 minutes each on a copy of T28's routed database.

Stages
------

WNS and TNS at SS, hold at FF, in ps, as each stage reports them. T29 and T30 have the same netlist, placement,
tree and routes as T28, byte for byte up to 6_route, and T31 has them too.

=====  ==================  ========  ========  ========  ========  ========  ==========
Run    Commit (RTL, flow)  5_grt     6_route   6_eco     6_vt      final     final hold
=====  ==================  ========  ========  ========  ========  ========  ==========
T27    f4ffdea, b3000b6    -1.6      -7.1      +0.6      +10.0     +7.5      +11.3
T28    8178e3a, ec1c9de    -35.4     -30.2     -4.7      -4.7      -4.3      +12.4
T29    8178e3a, trial      -35.4     -30.2     -4.7      -4.7      -4.7      +12.5
T30    8178e3a, a9d898e    -35.4     -30.2     +0.7      +3.3      +3.2      +10.8
T31    8178e3a, 7062453    -35.4     -30.2     +1.1      +3.4      +3.3      +12.3
=====  ==================  ========  ========  ========  ========  ========  ==========

TNS at global route was -6,369 ps in T28 against -5.1 in T27, and after fill -11.3 ps in T28, -47.6 in T29 and 0
in T30. The top's own cells take 12,463 um2 in T28 and 12,468 in T30 (12,480 in T27).

Causes and mends
----------------

The new netlist met placement better than T27's (-39.1 against -69.0 ps) but left the global route 34 ps worse, on
the same classes as before: the mirrors of the merger's buffers (550 ends below 0 at global route), rb_rdata into
partitions 0, 1, 4 and 5 (240 ends) and mem_wr_data[171:191] from the port's read pointer copy out_read_select_q[5]
(18 ends). The route and the ECO closed the rb_rdata class. After fill, T28 missed on the mirrors of gen_buffer[4]
from grant1_q[3] (-4.3 ps, four ends) and on the header gate's enable (-1.5 ps).

- Clock taps. The ECO took one delay buffer out ahead of taps north_1 and north_2, a cut made for the routes of
  run T20. On T28's routes north_1 already stood 17 ps before the top's mean at SS, and the cut left it at 444.9
  against a mean of 485.5 ps. North_2 stood 10 ps late at SS and 26 ps late at FF. T29 and T30 cut north_2 alone,
  and leave north_1 at 469.1 and north_2 at 471.8 ps at SS (320.9 ps at FF, mean 307.8). The cuts now sit in the
  ECO's own list file (flow/sre_top/eco_cells.tcl), so that changing them redoes only the ECO.
- Buffers in series. grant1_q[3] reached the mirrors through three BUFx6f within 3 um, and the net between the
  last two had no other load (about 40 ps). The ECO takes the first buffer of such a pair off a late path. In T29
  this took out rebuffer15170 and one other, and the worst start moved to second_q at -4.4 ps.
- Scan flop sizes. The dont-use list keeps synthesis off the SDF* cells, and it also held the layout's repair off
  every size of the scan flops. So the launching registers of these paths kept the sizes of the scan swap, and
  the ECO's repair stopped at -11.6 ps against its 5 ps margin with 60 cells resized. In a what-if on T29's final
  timing, an SDFHx2 for out_read_select_q[5] gave mem_wr_data[180] 2 ps and mem_wr_data[191] 6 ps. With the SDFH
  sizes free, the ECO's repair of T30 resized 138 cells and reached +3.6 ps against its margin. 70 flops are now
  SDFHx2 to SDFHx4, against 25 in T27.
- Opens at pins. Three ECO trials on T28's routes ended with one or two opens at M1 pins, and the extraction
  refused the layout. The cells involved were new or moved ones that the legalizer had placed beside new
  neighbours. The further calls of the router took up only the violations' nets, reused the same seed and left
  the same violations. Between calls, the router now mirrors in place any cell whose pin holds an open and takes
  up every net on it. Each further call also gets its own seed. On a copy of the trial that had stopped with two
  opens, mirroring _065762_ and _060495_ closed the route in one call. T30's ECO mirrored rebuffer13377 after its
  second call, and its last call left no violation.

Two other trials were not kept. Four further calls with the same seed left two violations. Free buffer choice in
the repair (``set_opt_config -disable_buffer_pruning 1``) gave the same repair rows as without it.

The worst ends of T30 after fill are the merger's grant1_q[0] into out_valid_q (+3.2 ps) and port_valid_q
(+4.4 ps), then mem_wr_data[187] (+4.5 ps). On T29 the sign-off's slack check read -0.3 ps at SS and +10.3 ps at
FF, against -4.7 and +12.5 ps in the flow (SIGNOFF FAIL on that check alone, ``--only slack,electrical``).

Sign-off T30
------------

The whole recorded sign-off of T30 (``make signoff-top`` on 29671e4, twelve jobs on CPUs 0 to 11, after the
partition's run 23) ended SIGNOFF FAIL after 1 h 22 min, with 28 checks passed and two failed:

::

  PASS  slack        54 of 54 items passed, 730 s
  PASS  gatesim      24 of 24 items passed, 772 s
  PASS  ir           3 of 3 items passed, 1810 s
  FAIL  drc          3 of 4 items passed, 4104 s
        fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular
        to the M1 length' at (255.66, 209.38) in sre_top; stock blocks have none
        note: the deck ran on 423 of the die's 2112 windows; --seed draws others
  FAIL  clocks       23 of 24 items passed, 4933 s
        fail port_skew/func/FF/clk: 0.03516 ns (at most 0.0333), u_iso7.open_q[3]$_DFF_P_/CLK at 0.3496, mean
        0.3144; 1 of 1118 port registers over
  figures: ... power_mw=402.92 period_ns=0.666 setup_slack_ns=0.005861 hold_slack_ns=0.007249 ...

Setup was +5.9 ps at SS (u_merge.entry_valid_q[1] into the mirrors of gen_buffer[4]) and hold +7.2 ps at FF
(mem_wr_ready into u_merge.entry_valid_q[1]). The static drop was 1.64% on VDD_SNAP, 0.90% on VDD and 0.98% on VSS.
Port skew was 25.1 ps at SS (u_lane_finish.finish_q[5], early) and 28.1 ps at TT. The run wrote its 18 figures to
runs/signoff.csv.

- drc: the marker lies at the first pin of the OAI22x1 _057357_ (255.366, 209.25, orientation MX), the class that
  the ECO's mirrors cleared on runs T18 and T26. The ECO now mirrors it (flow/sre_top/eco_cells.tcl). A trial of
  that ECO alone on T30's routes routed without a violation.
- clocks: u_iso7.open_q[3] is the latest register of tap south_3. In the flow's reading, south_3 spans 321.6 to
  333.5 ps at FF, against a mean of 307.8 ps. The ECO now also takes one delay buffer out ahead of south_3. That
  moves the tap about 15 ps earlier at FF and about 20 ps earlier at SS, where its earliest register stood about
  8 ps before the mean.

Run T31 and its sign-off
------------------------

T31 is T30's routes with the ECO of 7062453: the mirror of _057357_ and the cut ahead of south_3 besides the one
ahead of north_2. The ECO's repair rows match T30's, and the router mirrored rebuffer13377 after its second call
and left no violation. After fill the flow reads +3.3 ps at SS and +12.3 ps at FF, with south_3 at 454.1 to
464.7 ps at SS and 307.8 to 319.8 ps at FF (means 485.5 and 307.8). GDS sha256 36cc4b39....

The whole recorded sign-off T31 (``make signoff-top`` on 54392c2, twelve jobs on CPUs 0 to 11, after the
partition's run 23 and beside the own checks C14) ended SIGNOFF PASS with 30 checks after 1 h 24 min 37 s:

::

  PASS  coverage     3 of 3 items passed, 305 s
        note: lines: 99.1% by the design's own bench alone, which is what binds at a release
        note: branches: 98.6% by the design's own bench alone, which is what binds at a release
  PASS  gatesim      24 of 24 items passed, 723 s
  PASS  slack        54 of 54 items passed, 801 s
  PASS  ir           3 of 3 items passed, 1546 s
  PASS  drc          3 of 3 items passed, 3948 s
        note: the deck ran on 423 of the die's 2112 windows; --seed draws others
  PASS  clocks       24 of 24 items passed, 4816 s
  PASS  faults       3 of 3 items passed, 242 s
  figures: ... power_mw=402.92 period_ns=0.666 setup_slack_ns=0.002341 hold_slack_ns=0.008247 ...
  SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ===============================================  ===============================================
Figure                     T30 (SIGNOFF FAIL)                               T31 (SIGNOFF PASS)
=========================  ===============================================  ===============================================
setup at SS                +5.9 ps, entry_valid_q[1] into next_mirror_q     +2.3 ps, entry_valid_q[1] into head_mirror_q
hold at FF                 +7.2 ps, mem_wr_ready into entry_valid_q[1]      +8.2 ps, mem_wr_ready into entry_valid_q[1]
port skew SS, TT, FF       25.1, 28.1, 35.2 ps                              30.1, 19.5, 24.3 ps
drc                        1 marker of V0.M1.AUX.3                          none on the same 423 windows
static drop                1.64% VDD_SNAP, 0.90% VDD, 0.98% VSS             1.64% VDD_SNAP, 0.90% VDD, 0.98% VSS
=========================  ===============================================  ===============================================

The worst port registers of T31 are u_lane_finish.finish_q[7] on south_3 at SS, 30.1 ps before the mean of 491.1
ps, and u_iso3.open_q[2] at TT and FF, 24.3 ps after the mean of 314.4 ps at FF. The cut ahead of
south_3 leaves 3.2 ps of the limit at SS. The run wrote its 18 figures to runs/signoff.csv over those of T30. Its
mutants check left the four survivors that T27's left (verification document, section Weaknesses).

Own checks C13 and C14
----------------------

``make signoff-own-checks`` ran beside each sign-off on CPUs 12 to 14: C13 on the layouts of T30 and 20, C14 on
T31 and 20. Both passed.

==================================  ===================  ===================
Figure                              C13 (T30)            C14 (T31)
==================================  ===================  ===================
flat setup, port setup at SS        +16.3, +29.6 ps      +12.2, +29.8 ps
flat hold, port hold at FF          +12.5, +2.5 ps       +12.5, +2.4 ps
skew at SS and FF                   100.2, 76.4 ps       100.1, 65.3 ps
insertion at SS and FF              511.2, 341.8 ps      511.2, 330.7 ps
SLVT, clamps                        none, 305 of 306     none, 305 of 306
==================================  ===================  ===================

The flat port hold at FF is 2.4 ps, against 10.6 ps in C12. The flat check times the port budgets from a register
of either level. The sign-off's hold on the same layout is 8.2 ps.

Checks on the layout of T31
---------------------------

On the same build and commit 54392c2: the flow gate (``make flow-check-top``) found nothing, the equivalence of the
top's 6_eco netlist with its RTL (``make lec-top``, L04) was proved in 91 s, and the four-state reset runs on the
final netlists (``make reset-gate-final``, S12) passed, xreset-top in 10 s and xoff-top in 72 s. The hand-off was
built again (``make handoff``). The top reads +3.3 ps at SS and +12.3 ps at FF in every functional mode. Its
static drop at the workload is 1.06% on VDD, 0.82% on VDD_SNAP and 0.94% on VSS, and 14,703 scan flops stand on 80
chains. On commit 8e35c7a the top's other steps of ``make ci`` passed on the same build: ``make floorplan-check-top``
(spine utilization 0.252, 119 cells in channels and margins), ``make early-top`` (SIGNOFF PARTIAL, 5 checks
passed), and ``make gate-tests async-reset-query async-reset-demo flow-check-demos`` (scan 8 of 8 and 80 of 80,
xoff-top and xreset-top on the placed netlist, no asynchronous clear or preset in either final netlist, every bad
input failing as it must). ``make ci`` itself did not run on this build.
