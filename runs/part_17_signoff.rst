Partition run 17: layout and sign-off without sp_key, with the encoder's count cones kept
===========================================================================================

The partition was laid out again from synthesis on the RTL of b8d7b7d, in which sp_key, an output that nothing at
the top read, is gone from its interface, and with the flow of e2a1443. Its tree stage keeps the cones of
u_encoder.coded_low_count from the setup repair's remapping: the 143 cells that feed the four equal copies are
marked don't-touch before the repair, so that the final netlist pairs with the RTL in full and the partition's
[[retimed]] entry could go. The ECO stage now has its own script (flow/sre_part/eco.tcl). The RTL changes of
6b24a9d, which came later, touch only the top's merger, and the partition's synthesized netlist is the same.

Layout
------

=============  ========  ======  ========  =======================================
Stage          WNS, SS   TNS     Hold      Area, utilization
=============  ========  ======  ========  =======================================
3_place        +27.5     0       +1.8      10,550 um2, 65%
4_cts          +15.7     0       +3.9      10,639 um2, 65%
4_hold         +4.9      0       +10.0     (SS and FF)
5_grt          +7.4      0       +10.0
6_route        +9.6      0       -1.6      (FF before the ECO)
final          +9.6      0       +12.6     10,759 um2, 66%, router violations 0
=============  ========  ======  ========  =======================================

::

  cts: 143 cells in the cones of u_encoder.coded_low_count* kept from the repair
  final.gds sha256 5978cc0ea54631a2642f235cf9c5f3b071010b4ade8e63d8c63c273fc16910a9

Run 16 had +9.5 ps, +10.9 ps at the same stage. Keeping the cones cost nothing measurable.

Sign-off
--------

``signoff run signoff/sre_part.toml --record -j 4`` on 0529def, 11:44 to 12:40 (56 min on 4 CPUs, beside the top's
layout runs), without the [[retimed]] entry:

::

  PASS  rtl          7 of 7 items passed, 2409 s
          note: not a full proof: 42 of 27163 compare points rest on 20000 random cycles (u_ctrl.u_crc.state[0], ...)
  registers: 8763 of 8805 registers' next states proved equal to the RTL
  PASS  slack        36 of 36 items passed, 1622 s
  setup/func/SS 0.009936 ns, rb_rdata[3] to u_lane.rdata_q[3]$_DFF_P_/D
  hold/func/FF  0.012522 ns, u_fifo.out_data_q[28]$_SDFFE_PP0P_/QN to u_fifo.in_data_q[29]$_DFF_P_/SI
  drop/VDD_SNAP 0.19643 % (at most 0.4), drop/VSS 0.34871 % (at most 0.4)
  PASS  mutants      2 of 2 items passed, 3335 s    all 96.667 %, control 100 %
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS sre_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The random part of the rtl check fell from 2,010 of 27,164 points (run 16) to 42, the CRC state, which the check
always left to random runs. The new goal on die_area_um2 passes at 17,436 um2 (limit 17,440). The partition's
own bench (sre_part_tb, first word without its flag and rst_n alone in mid-restore) ran as an extra bench of the
coverage and mutants checks, and the mutation check caught 29 of 30 mutants (27 in run 16).

==========================  =============  =============
Figure                      Run 16         Run 17
==========================  =============  =============
setup, SS (ps)              +10.1          +9.9
hold, FF (ps)               +10.3          +12.5
drop VDD_SNAP, VSS (%)      0.27, 0.17     0.20, 0.35
power (mW, workload, TT)    47.06          47.11
synthesized cells           36,245         36,554
rtl points on random runs   2,010          42
mutants caught (all)        27 of 30       29 of 30
==========================  =============  =============

The [[fault]] entries of the partition were added after this run started, so its faults check read none; they
are judged by their own run. Not run here: the flat timing of both levels, which the own checks do (run C06).
