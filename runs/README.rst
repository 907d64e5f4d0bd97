Runs
====

Each row is one run of a flow or a check, on the RTL of the commit named. Flow runs are timed at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 20 ps setup uncertainty, and their hold figure is the worst of the
corners that the stage loads. Rows 01 and on are runs of the partition, on ideal clocks up to placement, with the
cell area including the SRAMs. Rows of a sign-off run give the sign-off's own worst setup and hold over all
modes and corners. Rows T01 and on are runs of the top, whose area is its own cells without the partitions.
Rows L01 and on are equivalence checks of a level's netlist against its RTL, and rows S01 and on gate-level
simulations of the placed netlists or runs of the flow gate. Rows C01 and on are runs of the project's own
checks on the final layouts, and rows R01 and on trials of the release from a clean checkout (the partition's
figures). Slacks are in ps and areas in um2. Overflow is
that of a global route, and the DRC count is the router's own count of violations after detailed routing. The
record of each run that decided something is in this folder. signoff.csv holds the figures of the last recorded whole
sign-off of each level; the sign-off command writes it (``signoff run ... --record``) and later runs compare
their figures with it.

======  ========  ================  ========  =========  =======  ========  =====  ======  ===================================
Run     RTL       Stage reached     WNS       TNS        Hold     Overflow  DRC    Area    Record
======  ========  ================  ========  =========  =======  ========  =====  ======  ===================================
01      d6d26a7   synthesis         -45 (1)   none       none     none      none   7,343   part_01_first_synthesis.rst
02      d6d26a7   placed            -148.9    -55,545    +0.3     none      none   8,011   part_02_placement_repair.rst
02      d6d26a7   placed, repaired  +26.1     0          +3.6     none      none   8,133   part_02_placement_repair.rst
03      c1c76cc   placed, repaired  +21.7     0          +2.9     none      none   8,929   part_03_placed.rst
04      c1c76cc   check script      none      none       none     none      none   none    part_04_check_bad_input.rst
05      c1c76cc   early sign-off    none      none       none     none      none   none    part_05_early_signoff.rst
06      bc04bce   placed, repaired  +12.1     0          +5.0     none      none   9,989   part_06_core_size.rst
06      622721f   placed, repaired  +35.7     0          +1.0     none      none   9,860   part_06_core_size.rst
07      622721f   placed, repaired  +28.4     0          +1.3     0 (2)     none   9,865   part_07_placed_150.rst
08      622721f   sign-off checks   none      none       none     none      none   none    part_08_signoff_checks_placed.rst
09      2a51f43   placed, repaired  +30.8     0          +3.1     0 (2)     none   10,113  part_09_full_rtl.rst
10      55fa689   placed, repaired  +35.4     0          +2.7     none      none   10,497  part_10_core_163.rst (100 x 150)
10      55fa689   placed, repaired  +25.7     0          +1.5     none      none   10,485  part_10_core_163.rst (100 x 163)
11      e191afe   clock tree        +19.5     0          +7.3     none      none   10,643  part_11_clock_tree.rst
11      e191afe   global route      +12.2     0          +0.1     0         none   10,643  part_11_clock_tree.rst
12      e191afe   global route      +8.7      0          +11.9    0         none   10,684  part_12_fast_hold.rst
13      e191afe   detailed route    +8.4      0          +11.3    0         0      10,686  part_13_routed.rst
14      e191afe   whole sign-off    +24.0     0          +3.7     0         0      10,704  part_14_signoff.rst
14      cb756fe   whole sign-off    +25.5     0          +0.1     0         0      10,721  part_14_signoff.rst
15      cb756fe   route repair (3)  0.0       0          +15.2    0         0      none    part_15_signoff.rst
15      cb756fe   route repair      +9.5      0          +10.9    0         0      10,730  part_15_signoff.rst
15      f723cdc   whole sign-off    +10.1     0          +10.3    0         0      10,730  part_15_signoff.rst
16      f723cdc   whole sign-off    +10.1     0          +10.3    0         0      10,730  part_16_signoff.rst
17      b8d7b7d   placed, repaired  +27.5     0          +1.8     none      none   10,550  part_17_signoff.rst
17      b8d7b7d   route repair      +9.6      0          +12.6    0         0      10,759  part_17_signoff.rst
17      b8d7b7d   whole sign-off    +9.9      0          +12.5    0         0      10,759  part_17_signoff.rst
18      8f4f12d   whole sign-off    +9.9      0          +12.5    0         0      10,759  part_18_signoff.rst
19      8f4f12d   whole sign-off    +9.9      0          +12.5    0         0      10,759  part_19_signoff.rst
20      532a71b   route repair      +17.7     0          +11.9    0         0      10,771  part_20_signoff.rst
20      ed94c93   whole sign-off    +18.5     0          +11.4    0         0      10,771  part_20_signoff.rst (12)
21      6e2662d   whole sign-off    +18.5     0          +11.4    0         0      10,771  part_20_signoff.rst
22      bc26549   whole sign-off    +18.5     0          +11.4    0         0      10,771  part_20_signoff.rst
23      5e48cc5   whole sign-off    +18.5     0          +11.4    0         0      10,771  part_20_signoff.rst
T01     39c2750   top floorplan     none      none       none     none      none   none    top_01_early_ir.rst
T02     1c000c8   top placed        -2258.0   -2468909   -8.1     none      none   11,370  top_02_placement.rst
T02     7b4e5aa   top placed        -312.9    -172,460   -15.7    none      none   6,944   top_02_placement.rst
T02     69ba975   top placed        -295.7    -182,750   -17.7    none      none   7,227   top_02_placement.rst
T02     85f291d   top placed        -312.2    -121,506   -3.6     none      none   8,197   top_02_placement.rst
T02     bec6d33   top placed        -137.6    -12,497    -3.2     none      none   9,823   top_02_placement.rst
T02     bec6d33   top placed        -30.6     -322       -0.1     none      none   9,878   top_02_placement.rst
T02     0ea08c5   top placed        -14.6     -101       -3.5     none      none   9,880   top_02_placement.rst
T02     0ea08c5   top placed        -21.9     -136       -3.1     none      none   9,871   top_02_placement.rst
T03     7b4e5aa   top check script  none      none       none     none      none   none    top_03_floorplan_check.rst
T04     bec6d33   top early checks  none      none       none     none      none   none    top_04_early_signoff.rst
T05     cb756fe   top clock tree    -102.2    -4,771     +8.0     none      none   10,315  top_05_clock_tree.rst
T06     cb756fe   top global route  -65.1     -692       +19.0    0         none   11,913  top_06_routed.rst
T06     cb756fe   top routed        -62.2     -294       +24.9    0         0      11,913  top_06_routed.rst
T07     ac6539e   top clock tree    -99.1     none       none     none      none   none    top_07_lane_clear.rst
T07     23016e1   top placed        -16.9     -151       -3.1     none      none   none    top_07_lane_clear.rst
T07     23016e1   top routed        -48.3     -197       +1.0     0         0      none    top_07_lane_clear.rst
T07     trial     top grt (4)       -103.0    -49,288    none     none      none   none    top_07_port_trials.rst
T07     trial     top grt (4)       -43.8     -2,618     none     none      none   none    top_07_port_trials.rst
T08     23016e1   top routed        -2.3      -2.6       +7.0     0         0      11,642  top_08_final.rst
T08     23016e1   top ECO           -3.5      -14.0      +10.9    0         0      11,977  top_08_final.rst
T08     23016e1   top final         -1.4      -3.1       +34.3    0         0      11,977  top_08_final.rst
T09     23016e1   top ECO, ports    -6.6      -84.4      +12.7    0         0      12,133  top_09_signoff.rst
T09     23016e1   top final         -4.4      -27.4      +38.4    0         0      12,133  top_09_signoff.rst
T09     23016e1   partial sign-off  -5.1      none       -25.1    0         0      12,133  top_09_signoff.rst
T10     793af8b   top grt (5)       -61.0     -3,368     +22.9    0         none   none    top_10_signoff.rst
T10     793af8b   top routed        -2.3      -2.6       +7.0     0         0      11,642  top_10_signoff.rst
T10     793af8b   top ECO, ports    -1.3      -1.5       +8.7     0         0      12,138  top_10_signoff.rst
T10     793af8b   top final         +0.9      0          +39.1    0         0      12,138  top_10_signoff.rst
T10     793af8b   whole sign-off    +1.6      none       +6.0     0         0      12,138  top_10_signoff.rst
T11     ef659cd   top final (8)     -53.4     -5,415     +38.1    0         8      12,714  top_11_enable_copies.rst
T11     ef659cd   top final (7)     -42.6     -11,015    +35.5    0         0      12,583  top_11_enable_copies.rst
T12     793af8b   top final, grid   +0.9      0          +39.1    0         0      12,137  top_10_signoff.rst
T13     793af8b   sign-off stopped  +1.6      none       +6.1     0         none   12,137  top_13_signoff.rst
T14     ef659cd   top grt (8)       -34.7     -977       +20.1    0         none   11,949  top_14_skew_closure.rst
T14     ef659cd   top routed (8)    -20.8     -35.7      +18.8    0         0      11,949  top_14_skew_closure.rst
T14     ef659cd   top ECO (8)       -21.0     -102.6     +12.3    0         0      12,552  top_14_skew_closure.rst
T14     ef659cd   top final (8)     -20.8     -100.7     +36.3    0         0      12,552  top_14_skew_closure.rst
T14     ef659cd   own checks (8)    -2.1      -2.1       +7.8     none      none   none    top_14_skew_closure.rst
T15     trial     top final (6)     -1.5      -1.7       +36.8    0         0      12,137  top_15_decap_fill.rst
T15     793af8b   top final, decap  +0.9      0          +39.1    0         0      12,137  top_15_decap_fill.rst
T15     793af8b   sign-off stopped  none      none       none     0         none   12,137  top_15_decap_fill.rst
T16     793af8b   whole sign-off    +1.6      none       +6.1     0         0      12,137  top_16_signoff.rst
T17     b8d7b7d   top grt (9)       -96.3     -72,131    -0.7     none      none   none    top_17_closure.rst
T17     b8d7b7d   top routed (9)    -60.4     -13,781    +22.2    none      none   none    top_17_closure.rst
T17     6b24a9d   top grt (10)      -112.2    -22,031    +23.4    none      none   none    top_17_closure.rst
T17     6b24a9d   top grt           -9.2      -250.5     +19.9    2         none   none    top_17_closure.rst
T17     6b24a9d   top routed        -4.7      -15.3      +25.5    none      0      none    top_17_closure.rst
T17     6b24a9d   top final, decap  -0.4      -1.3       +13.7    none      0      12,439  top_17_closure.rst
T17     6b24a9d   sign-off slack    +1.7      none       +13.4    none      0      12,439  top_17_closure.rst
T17     6b24a9d   top final, ECO 2  -1.4      -2.4       +12.4    none      0      12,445  top_17_closure.rst
T18     6b24a9d   whole sign-off    +1.6      none       +12.6    none      0      12,445  top_18_signoff.rst
T19     6b24a9d   top final, ECO 3  +1.9      0          +12.8    none      0      12,448  top_19_eco.rst
T19     6b24a9d   sign-off stopped  none      none       none     none      none   12,448  top_19_eco.rst
T20     8f4f12d   whole sign-off    +2.9      none       +12.6    none      0      12,448  top_20_signoff.rst
T21     8f4f12d   top final, ECO 4  -0.6      -1.1       +12.6    none      0      12,466  top_21_taps.rst
T21     8f4f12d   whole sign-off    -4.4      -9.5       +12.3    none      0      12,466  top_21_taps.rst
T21     trial     top final (11)    +0.1      0          +13.0    none      0      none    top_21_taps.rst
T21     trial     top final (11)    -4.7      -59.9      none     none      0      none    top_21_taps.rst
T21     trial     top final (11)    -17.1     -351.0     +27.3    none      0      none    top_21_taps.rst
T21     trial     top final (11)    -8.6      -17.5      +35.3    none      0      none    top_21_taps.rst
T22     8f4f12d   top final, VT     +4.9      0          +12.4    none      0      12,463  top_22_vt.rst
T22     8f4f12d   whole sign-off    +3.2      none       +11.5    none      0      12,463  top_22_vt.rst
T23     7b69f85   top final, VT     -46.3     -585.1     +12.1    none      0      12,491  top_23_mend.rst
T24     ac33cc8   top final, VT     -28.9     -6,546.3   +11.7    none      0      12,611  top_23_mend.rst
T25     317f0e8   top final, VT     -20.4     -755.4     +2.2     none      0      none    top_23_mend.rst (13)
T26     f4ffdea   top final, VT     +3.6      0          +11.3    none      0      12,480  top_23_mend.rst
T26     6e2662d   whole sign-off    +7.2      none       +9.8     none      0      12,480  top_23_mend.rst (14)
T27     b3000b6   top final, VT     +7.5      0          +11.3    none      0      12,480  top_23_mend.rst
T27     b3000b6   drc, slack (15)   +8.4      none       +8.6     none      0      12,480  top_23_mend.rst
T27     bc26549   whole sign-off    +8.4      none       +8.6     none      0      12,480  top_23_mend.rst
T28     8178e3a   top final, VT     -4.3      -11.3      +12.4    none      0      12,463  top_28_freeze.rst
T29     trial     top final, VT     -4.7      -47.6      +12.5    none      0      none    top_28_freeze.rst (16)
T29     trial     slack (15)        -0.3      none       +10.3    none      0      none    top_28_freeze.rst (16)
T30     a9d898e   top final, VT     +3.2      0          +10.8    none      0      12,468  top_28_freeze.rst
T30     29671e4   whole sign-off    +5.9      none       +7.2     none      0      12,468  top_28_freeze.rst (17)
T31     7062453   top final, VT     +3.3      0          +12.3    none      0      12,468  top_28_freeze.rst
T31     54392c2   whole sign-off    +2.3      none       +8.2     none      0      12,468  top_28_freeze.rst
R01     8f4f12d   release trial     +9.9      none       +12.5    none      0      10,759  release_01_trial.rst
R02     8f4f12d   release, part     +9.9      none       +12.5    none      0      10,759  release_01_trial.rst
L01     233a381   part equivalence  none      none       none     none      none   none    lec_01_partition.rst
L01     0ea08c5   top equivalence   none      none       none     none      none   none    lec_01_partition.rst
L02     532a71b   part equivalence  none      none       none     none      none   none    part_20_signoff.rst
L02     f4ffdea   top equivalence   none      none       none     none      none   none    top_23_mend.rst
L03     bc26549   part equivalence  none      none       none     none      none   none    top_23_mend.rst
L03     bc26549   top equivalence   none      none       none     none      none   none    top_23_mend.rst
L04     54392c2   top equivalence   none      none       none     none      none   none    top_28_freeze.rst
S01     0ea08c5   gate-level sim    none      none       none     none      none   none    scan_01_gate_tests.rst
S02     23016e1   gate-level sim    none      none       none     none      none   none    scan_02_clamp_trace.rst
S03     23016e1   flow gate         none      none       none     none      0      none    scan_03_flow_gate.rst
S04     f723cdc   flow gate         none      none       none     none      0      none    scan_04_flow_gate_rows.rst
S05     b8d7b7d   flow gate         none      none       none     none      0      none    doc flow_checks.rst
S06     6b24a9d   gate-level sim    none      none       none     none      none   none    checks_06.rst
S07     8f4f12d   gate-level sim    none      none       none     none      none   none    checks_06.rst
S08     8f4f12d   gate-level sim    none      none       none     none      none   none    checks_06.rst
S09     8f4f12d   gate-level sim    none      none       none     none      none   none    top_22_vt.rst
S10     f4ffdea   gate-level sim    none      none       none     none      none   none    top_23_mend.rst
S11     bc26549   gate-level sim    none      none       none     none      none   none    top_23_mend.rst
S12     54392c2   gate-level sim    none      none       none     none      none   none    top_28_freeze.rst
C01     23016e1   own checks        +8.1      0          -0.4     none      none   none    checks_01.rst
C02     793af8b   own checks        +8.7      0          -4.0     none      none   none    checks_02.rst
C03     793af8b   own checks, T12   +8.7      0          -4.0     none      none   none    checks_02.rst
C04     793af8b   own checks, T15   +8.7      0          -4.0     none      none   none    checks_02.rst
C05     793af8b   own checks, T15   +8.7      0          -4.0     none      none   none    checks_05.rst
C06     6b24a9d   own checks, T17   +14.1     0          +4.3     none      none   none    checks_06.rst
C07     6b24a9d   own checks, T17   +14.0     0          +4.8     none      none   none    checks_06.rst
C08     8f4f12d   own checks, T19   +15.8     0          +4.4     none      none   none    checks_06.rst
C09     8f4f12d   own checks, T21   +15.8     0          +4.5     none      none   none    checks_06.rst
C10     8f4f12d   own checks, T22   +15.8     0          +4.5     none      none   none    top_22_vt.rst
C11     f4ffdea   own checks, T26   +17.8     0          +10.7    none      none   none    top_23_mend.rst
C12     f4ffdea   own checks, T27   +17.8     0          +10.6    none      none   none    top_23_mend.rst
C13     8178e3a   own checks, T30   +16.3     0          +2.5     none      none   none    top_28_freeze.rst
C14     8178e3a   own checks, T31   +12.2     0          +2.4     none      none   none    top_28_freeze.rst
======  ========  ================  ========  =========  =======  ========  =====  ======  ===================================

(1) The synthesis estimate of the layout, not a timing of a placement; the area is synthesis's, with the SRAMs'
Liberty area.

(2) A trial global route of the placement, outside the flow, with the clock routed as a signal net.

(3) A trial with the hold margin of 16 ps at every stage, in a scratch copy of the routed database; the
partition was then built again with 10 ps.

(4) Memory-port RTL candidates that were not committed, a hold select (fix2b) and split clock gates on a tree tap
of their own (gates2), against -39.8 ps and -1,382 ps for the committed RTL in the same flow.

(5) A trial that timed the scan ports from placement on, not kept: the placement moved, and detailed routing
left one short on M6, which stopped the extraction.

(6) Decap cells under the clock wires left in, not kept: their M1 made the mean clock arrival at SS 2.5 ps later.

(7) A trial flow that held each partition clock gate and its enable copy to a box at the floorplan, not committed.

(8) Runs on the branch skew-enable-copies, whose RTL (ef659cd) gives each partition clock gate an enable copy
register of its own; the branch is not merged.

(9) Trial 1 of run T17, with the memory port's output register ungated and the issue loop in its load select; its
overflow and router count were not read.

(10) Trial 3 of run T17, with the output buffer where placement put it, 140 um from its pins; its overflow was not
read.

(11) A trial of the top's ECO on run T21's routes in a scratch copy of the build, with LVT hold buffers on
input paths, one delay buffer less ahead of the memory port's clock tap or less extra hold on mem_rd_data, not
kept.

(12) SIGNOFF FAIL on its rtl check alone: it paired none of the four equal copies of bit 3 of the encoder's
coded_low_count on this layout. Run 21, with the registers listed as retimed, passed.

(13) The route stopped twice on one short before the cells next to it were mirrored; the area of the final layout
was not read.

(14) SIGNOFF FAIL: drc (two markers of V0.M1.AUX.3) and levels (no partition run, since run 21 had emptied its
folder when this run began) failed, and its power and ir checks counted no partition power.

(15) The sign-off command's drc, slack and electrical groups alone (SIGNOFF PARTIAL), each passed. On T29 the
slack check failed (SIGNOFF FAIL on the two checks that ran).

(16) A flow between ec1c9de and a9d898e, run from the working tree: the tap cut of 041acf1, the router's mirror
of a cell at an open and the ECO's trim of buffers in series, with the scan flops still held at their sizes.

(17) SIGNOFF FAIL: drc (one marker of V0.M1.AUX.3 at _057357_) and clocks (port skew 35.2 ps at FF against 33.3)
failed.
