Top runs 28 to 30: layouts of the freeze controller's mend
============================================================

Runs T28 to T30 lay out the top on the RTL of 8178e3a, in which the freeze controller no longer lets the top's
finishing shifts run after frz_req has fallen (a loss of SNAP that reaches it in the cycle in which an operation
ends cuts nothing, and INVALIDATE under an abort waits for the lanes' 512 shifts). Only sre_freeze changed, so the
partition's layout (run 20) stands. The top was synthesized again, and the new netlist has 42,196 cells against
43,423 for T27's, so every stage of the top was laid out again. Each run took about 20 minutes from synthesis on
four CPUs with four threads, the ECO trials about 12 minutes each on a copy of T28's routed database.

Stages
------

WNS and TNS at SS, hold at FF, in ps, as each stage reports them. T29 and T30 have the same netlist, placement,
tree and routes as T28, byte for byte up to 6_route.

=====  ==================  ========  ========  ========  ========  ========  ==========
Run    Commit (RTL, flow)  5_grt     6_route   6_eco     6_vt      final     final hold
=====  ==================  ========  ========  ========  ========  ========  ==========
T27    f4ffdea, b3000b6    -1.6      -7.1      +0.6      +10.0     +7.5      +11.3
T28    8178e3a, ec1c9de    -35.4     -30.2     -4.7      -4.7      -4.3      +12.4
T29    8178e3a, trial      -35.4     -30.2     -4.7      -4.7      -4.7      +12.5
T30    8178e3a, a9d898e    -35.4     -30.2     +0.7      +3.3      +3.2      +10.8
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
