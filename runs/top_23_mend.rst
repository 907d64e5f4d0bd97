Top runs 23 to 26: layouts of the mended RTL
=============================================

Runs T23 to T26 lay out the top on the RTL that mends the races at the ends of restores and snapshots, the freeze
start after rst_n, the loss of SNAP in RELEASE and the status crossing under rst_n (532a71b and the commits after
it). The partition's RTL changed with them (ABORT never starts a command), so the partition was laid out again
first (partition run 20, GDS sha256 3b3013d8...). Its timing views match run 17's within a few ps at every pin
(worst hold requirement at FF on rb_rdata 86.1 ps against 88.1, worst setup at SS -30.2 against -25.2), so the top's
changes below come from the top alone. Each top run took 8 to 14 minutes on CPUs 8 to 11 with four threads. The
layout of run 22 was built again beside them from its commit (b2f0bd1), byte for byte, to compare stage by stage.

Stages
------

WNS and TNS at SS, hold at FF, in ps, as each stage reports them.

=====  ========================  =========  =========  =========  =========  =========  ===========
Run    Commit (RTL, flow)        5_grt      6_route    6_eco      6_vt       final      final hold
=====  ========================  =========  =========  =========  =========  =========  ===========
T22    8f4f12d, 629524e          -9.2       -4.7       +1.0       +5.0       +4.9       +12.4
T23    7b69f85                   -29.8      -23.6      -45.3      -45.3      -46.3      +12.1
T24    ac33cc8                   -58.9      not read   -55.4      -27.5      -28.9      +11.7
T25    317f0e8, f1531b0          -37.0      -22.0      -13.2      -13.2      -20.4      +2.2
T26    f4ffdea, 50fb227          -1.6       -7.1       +0.6       +10.0      +3.6       +11.3
=====  ========================  =========  =========  =========  =========  =========  ===========

TNS at global route was -250.5 ps in T22, -5,403 in T23, -34,658 in T24, -23,537 in T25 and -5.1 in T26.

Causes and mends
----------------

T23 missed on three classes, each of which read positive in T22 (a reading of both final layouts by a script of the
flow's timer, on the ECO's extraction):

==================================================  ==========  ==========
Class (worst end)                                   T22         T23
==================================================  ==========  ==========
u_split.phase_q into u_iso*.open_q (clamp enables)  +57.8       -12.6
merger occupancy into the buffer mirrors            +5.0        -10.7
rb_rdata into u_part2                               +7.0        -45.3
==================================================  ==========  ==========

- The clamp enables load the sequencer's next clamp bit, which crosses the die. The power-off grant, eight logic
  levels deep from the splitter's phase through the start arbiter, fed that bit. The grant is now registered in
  the sequencer (ac33cc8), so SNAP leaves ON in the cycle after the grant, in which every start is already
  rejected. The class is gone from the violators of every later run.
- rb_rdata[322] went from its pin 210 um round through two hold buffers to the partition pin 8 um away: the ECO's
  trim of hold buffers had judged the path before the ECO's new buffer was legalized, 53 um away in the full lane
  strip, and FF still had 86 ps of hold. The ECO now repeats the trim on its own extraction and routes the joined
  nets again (b86f8cd). In T26 that took out 44 and then 2 more hold buffers, on 85 and 41 ends under 5 ps.
- The merger's beat issue loop starts at a partition's occupancy count and returns through the issue and the pop
  count into the counts, the read pointers and the 256 mirror bits of each buffer. T24, with the abort flags moved
  off the issue term, read it at -24.6 ps after the threshold stage. The has-one and has-two flags are now
  registers beside each count (317f0e8), and the next state after the planned pops is formed from registers, with
  the late issue as its only select (f4ffdea).

T25 left one short on M6 between two nets of the merger's word selects after three calls of the router, which the
extraction refused. Taking the two nets up before a further call left them open at their M1 pins. The router now
takes up the nets of its violations before each further call (1ad6211), and the two cells, mirrored in place before
the route, routed clean in one call (f1531b0). Their names belong to T25's netlist, so the list is empty again for
T26 (50fb227). The route took 37 s then, against 4.5 min for a call that left the short.

T25 ended at -20.4 ps on mem_wr_data: one read pointer register drove the pin's 256 data selects through four
levels of buffers, and the port budget counts from a reference 66 ps earlier than that register's clock. Eight
copies of the pointer, one for 32 bits, stand in the write port's region (f4ffdea). In T26 the class reads +3.6 ps,
the worst of the layout.

Run T26
-------

::

  eco: clock_tap_north_1_delay_5_buffer taken out ahead of clock_tap_north_1
  eco: clock_tap_north_2_delay_5_buffer taken out ahead of clock_tap_north_2
  eco: 1346 port buffers, 64 of them beside their gates
  eco: 58 hold buffers taken out on 104 ends under 5 ps of setup slack
  eco: 7697 cells new, resized, moved or mirrored, 17 to LVT in place, 13671 nets routed again
  eco: 44 hold buffers taken out on 85 ends under 5 ps of setup slack
  eco: 2 hold buffers taken out on 41 ends under 5 ps of setup slack
  vt: 556 cells to LVT in place
  route: call 0 leaves 0 violations
  final.gds sha256 0eba65787f14656d...

The flow's clock report of the final layout at SS: top registers from 481.2 to 520.9 ps (mean 498.3), the
partitions' registers at 499.7 to 521.5 ps (mean 510.4), spread 40.2 ps. The lane registers of north taps 1 to 3
and south tap 3 stand at 482 to 486 ps, the earliest of the port registers: the cuts ahead of north taps 1 and 2
were made for the routes of run T20, where those taps were late, and were kept because any change of the flow
lays the top out again.

The worst ends of the final layout, in the flow's reading at SS:

::

  +3.6  u_merge.out_read_select_q[4] -> mem_wr_data[157]
  +4.6  u_merge.out_read_select_q[4] -> mem_wr_data[130]
  +5.9  rb_rdata[40] -> u_part0
  +7.1  u_merge.out_read_select_q[2] -> mem_wr_data[67]

A run of the sign-off command's slack and electrical groups on this layout, before the whole run, passed both
(54 of 54 and 19 of 19): worst setup +7.2 ps at SS (func), +10.2 ps (snapoff), worst hold +9.8 ps at FF.

Checks on the layouts of T26 and 20
-----------------------------------

These ran on the layouts of T26 and partition run 20 from the build of commit 6e2662d, outside CI, beside the
whole sign-offs:

===========================================  ============================================================
Check                                        Result
===========================================  ============================================================
top placed netlist, equivalence              EQUIVALENT, exit 0, 192 s (run L02, partitions as boxes)
partition final netlist, equivalence         EQUIVALENT, exit 0, 9 s (run L02)
flow gate of each level                      0 findings at both levels
floorplan checks                             pass at both levels (floorplan and placement)
unit tests                                   8 passed, 0 failed
four-state reset runs on the final netlists  xreset-top and xoff-top pass on build/sre_top/final.v (run S10)
scan shift and four-state runs, placed       scan-part 8 of 8 chains, scan-top 80 of 80, xoff-top and
                                             xreset-top pass
clamp check                                  pass: 305 of 306 partition outputs clamped in each partition,
                                             sp_busy with no load (the top does not read it)
===========================================  ============================================================

Sign-off T26
------------

The whole recorded sign-off on the layout of T26, on commit 6e2662d in a clean checkout, with ten jobs on CPUs 5
to 14, began 1.5 minutes after the partition's run 21 on the same build and ended after 1 h 33 min:

::

  PASS  slack        54 of 54 items passed, 1053 s
  PASS  clocks       24 of 24 items passed, 5199 s
  FAIL  drc          3 of 4 items passed, 5375 s
        fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular
        to the M1 length' at (231.02, 196.43) in sre_top, (189.55, 192.64) in sre_top; stock blocks have none
  FAIL  levels       0 of 1 items passed, 0 s
        fail sre_part: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL sre_top (not signed off): 28 passed; failed: drc, levels

=========================  ==========================================================================
Check                      Reading
=========================  ==========================================================================
setup                      +7.2 ps at SS, func (u_part7/sp_out_valid into the merger's mirrors); +10.2
                           ps in snapoff (rb_rdata[55] into u_part0); output setup +54.0 ps
hold                       +9.8 ps at FF (mem_rd_data[103] into the splitter), every mode
port skew                  16.8 ps at SS, 24.6 ps at TT, 28.1 ps at FF against 33.3, the lane 5 finish
                           registers after the mean
coverage                   lines 99.1%, branches 98.6%
gatesim, mutants, faults   24 of 24, 3 of 3, 3 of 3
lvs, rtl, equiv            pass
=========================  ==========================================================================

The two drc markers lie at the first pin of two OR2x2 cells in orientation MX (remap50026 and remap50651), the
rule that the mirror of an OR2x4 had cleared on run T18's routes; the deck ran on 423 of the die's 2,112 windows.
The levels check ran at the start of the run, when the partition's run 21 had emptied build/signoff/sre_part, and
for the same reason the power and ir checks read no partition power (24.5 mW in all, 0% on VDD_SNAP): those two
figures are not the design's, and signoff.csv keeps the top's row of T22. ``make signoff`` starts the top's run
only after the partition's.

Run T27
-------

Run T27 is T26's flow with the two OR2x2 cells mirrored by the ECO (5d784e8). Its first ECO took out 47 and then
1 hold buffer on its extraction; the router left the net of that one buffer open at an M1 pin in the south lane
strip through three calls, and the extraction refused the layout. The ECO now keeps one round of that trim
(b3000b6).

With that setting the whole top was laid out again (the settings enter every stage's stamp), with the stages
before the ECO equal to T26's:

=============  ========  ========  =====================================================================
Stage          WNS, SS   Hold, FF  Note
=============  ========  ========  =====================================================================
6_eco          +0.6      +11.1     47 hold buffers taken out on 92 ends on the extraction, routed clean
6_vt           +10.0     +11.1
final          +7.5      +11.3     worst end rb_rdata[40] into u_part0; final.gds sha256 3cd0405c1e9ce08c...
=============  ========  ========  =====================================================================

The sign-off command's drc and its slack and electrical groups ran on this layout, each in its own folder,
outside a whole run, so their verdict is SIGNOFF PARTIAL:

::

  PASS  drc          3 of 3 items passed, 2803 s
        note: the deck ran on 423 of the die's 2112 windows; --seed draws others
  PASS  electrical   19 of 19 items passed, 887 s
  PASS  slack        54 of 54 items passed, 890 s
  figures: period_ns=0.666 setup_slack_ns=0.008394 hold_slack_ns=0.008566

The drc read the same 423 windows as in T26 and found no marker of V0.M1.AUX.3. Setup is +8.4 ps at SS (u_part7's
sp_out_valid into the merger's mirrors), +10.2 ps in snapoff, and hold +8.6 ps at FF (mem_rd_data[103] into the
splitter).

Sign-off T27
------------

``make signoff`` on commit bc26549, from the build that held the layouts of T26 and partition run 20, laid the top
out again from its floorplan (the ECO's settings enter every stage's stamp) and left partition run 20 as it was.
The top's final.gds came out byte for byte as in T27 (sha256 3cd0405c...), with the flow's final timing at +7.5 ps
at SS and +11.3 ps at FF. The partition's whole recorded sign-off (run 22, SIGNOFF PASS, 29 checks, 30 min 23 s
with seven jobs) ran beside that layout, and the top's whole recorded sign-off began after it, with twelve jobs on
CPUs 0 to 11 beside the own checks (C12), and ended after 1 h 17 min:

::

  PASS  gatesim      24 of 24 items passed, 682 s
  PASS  electrical   19 of 19 items passed, 743 s
  PASS  slack        54 of 54 items passed, 752 s
  PASS  power        4 of 4 items passed, 862 s
        note: each sre_part counts with the 47.23 mW of its own run
  PASS  mutants      3 of 3 items passed, 889 s
  PASS  lvs          7 of 7 items passed, 1290 s
  PASS  ir           3 of 3 items passed, 1387 s
  PASS  routing      6 of 6 items passed, 2403 s
  PASS  drc          3 of 3 items passed, 3965 s
        note: the deck ran on 423 of the die's 2112 windows; --seed draws others
  PASS  clocks       24 of 24 items passed, 4411 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  faults       3 of 3 items passed, 216 s
  figures: ... power_mw=402.34 period_ns=0.666 setup_slack_ns=0.008394 hold_slack_ns=0.008566 ...
  SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ==========================================================================
Check                      Reading
=========================  ==========================================================================
setup                      +8.4 ps at SS, func (u_part7/sp_out_valid into the merger's mirrors); +10.2
                           ps in snapoff (rb_rdata[55] into u_part0); output setup +54.0 ps
hold                       +8.6 ps at FF (mem_rd_data[103] into the splitter), every mode
port skew                  16.8 ps at SS, 24.6 ps at TT, 28.1 ps at FF against 33.3, the lane 5 finish
                           registers after the mean
electrical                 worst slew 270.2 ps at a clamp input at SS against 320, no pin over
static drop                1.64% on VDD_SNAP (at u_part0), 0.86% on VDD, 0.98% on VSS, against 2%
power                      402.3 mW on test=workload at TT, each partition at its run's 47.23 mW
coverage                   lines 99.1% (2,081 of 2,099), branches 98.6% (923 of 936)
mutants                    all 93.3% (28 of 30 caught, 2 proved equivalent), control 90% (18 of 20, 1
                           proved equivalent; 85.0% by the design's own bench alone)
gatesim, faults            24 of 24, 3 of 3
levels                     the partition's run 22 in build/signoff/sre_part
lvs, rtl, equiv, routing   pass; 0 of 81,279 signal nets open, 0 router violations
=========================  ==========================================================================

The drc read the same 423 windows as T26 and found no marker of V0.M1.AUX.3. The run wrote the top's row of
signoff.csv anew (setup 0.008394 ns, hold 0.008566 ns, 43,415 synthesized cells, 402.345 mW). The four mutants
that survive are the four described in the Verification document, section Weaknesses, at the lines of this RTL.

Own checks C12 on the layouts of T27 and 20
-------------------------------------------

``make signoff`` ran the own checks (``make own-checks``) on CPUs 12 to 14 once the top's layout was done, beside
the partition's and then the top's sign-off. Each passed:

========================  ==================================================================================
Check                     Reading
========================  ==================================================================================
flat-timing-top           func and snapoff at SS: setup +17.8 ps, port setup +12.6 ps, hold +34.8 ps; at FF:
                          hold +11.8 ps, port hold +10.6 ps; shift: every register constrained (84,658
                          registers, none unclocked or unconstrained in any mode)
clock-tree-check          insertion 518.0 ps at SS and 347.7 ps at FF, skew 77.9 ps at SS and 56.5 ps at FF
                          over 84,360 flop and SRAM clock pins
vt-share                  no SLVT cell at either level (406,208 cells in the design, 22.9% LVT)
utilization               partition 63.4% at the floorplan, 66.1% final
clamp-check               305 of 306 outputs of each partition clamped, sp_busy with no load
========================  ==================================================================================

Checks on the layouts of T27 and 20
-----------------------------------

``make ci`` ran on the same build and commit after the sign-offs (each layout's stages were current, so no stage
was redone), and ended "ci: 6 passed, 0 failed":

===========================================  ============================================================
Check                                        Result
===========================================  ============================================================
bench, coverage, mutants of each level       pass (sign-off command, SIGNOFF PARTIAL, 5 of 5 checks each)
unit tests                                   8 passed, 0 failed
floorplan checks                             pass at both levels (floorplan and placement)
early sign-off of each level                 5 of 5 checks on the placed DEF at both levels
partition 6_eco netlist, equivalence         EQUIVALENT, exit 0 (run L03)
top 6_eco netlist, equivalence               EQUIVALENT, exit 0 (run L03, partitions as boxes)
flow gate of each level                      0 findings at both levels
scan shift and four-state runs, placed       scan-part 8 of 8 chains, scan-top 80 of 80, xoff-top and
                                             xreset-top pass (run S11)
four-state reset runs on the final netlists  xreset-top and xoff-top pass on build/sre_top/final.v (run S11)
asynchronous resets in the final netlists    none in 8,727 (partition) and 14,872 (top) sequential cells
SLVT share, utilization, clamps              pass, with the figures of C12
bad inputs of the project's checks           each fails as it must
===========================================  ============================================================
