Run C05: flat shift timed behind the clock gates
================================================

In runs C01 to C04 the flat shift sessions left 151,052 endpoints unconstrained. In shift, scan_en holds the SE
pin of all 78 clock gates at 1. The kit's gate has a rising table only for its clock arc without a condition,
and the timer turns that arc off once ENA or SE is known to be 1, so no rising edge passed any gate. The flat
session of b464b9b leaves each gate pin that the mode holds at 1 free after it reads the constraints, counts the
registers without an active clock edge, and fails on any of them (see Own checks, Flat timing).

The sessions read the final top of run T15 (commit 5c48757, RTL 793af8b) and the partition's final layout of 15:36,
which run 16 signed off, from the reference build, with both levels extracted afresh at 10:05 (41,567 and 75,823
nets, as in run C04). They ran on CPUs 12 to 14 with two threads a session. func at SS and FF ran the timer script
of b464b9b from 10:30 to 11:34. The shift sessions ran from 10:08 to 10:27 on the same script before its comment
was shortened for that commit, with the same commands.

========  ======  ========================================  ========================================
Mode      Corner  C04: setup, hold, port hold, unconstr.    C05: setup, hold, port hold, unconstr.
========  ======  ========================================  ========================================
func      SS      +8.7, +37.1, +9.1, 0                      +8.7, +37.1, +9.1, 0
func      FF      +293.1, +12.6, -4.0, 0                    +293.1, +12.6, -4.0, 0
shift     SS      +315.4, +50.8, +30.3, 151,052             +315.4, +37.1, +30.3, 0
shift     FF      +463.6, +19.7, +8.8, 151,052              +463.6, +12.6, +5.4, 0
========  ======  ========================================  ========================================

Slacks are in ps, setup and hold between registers. In C05 every one of the 84,637 registers has its clock in
all four sessions, and in shift the 78 freed SE pins are the only unconstrained pins, counted apart. The func
sessions wrote the same ends.rpt, paths.rpt, check_setup.rpt and clock.txt as run C04, byte for byte. The worst
ends in shift now lie inside the partitions, behind their clock gates:

::

  min_delay/hold group clk (shift FF)
  u_part0/u_fifo.queue_entry[1][34]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  272.6  285.3   12.6 (MET)
  min_delay/hold group input_ports (shift FF)
  u_split.gen_beat[0].data_q[85]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  345.8  351.2    5.4 (MET)

The worst setup of shift, +315.4 ps at SS, is the crossing bound into u_cdc.status_pclk[53], and the worst of
the clk group is +4,342.7 ps at the shift period of 5,000 ps. The gates' enable checks are now timed in shift
too, and at FF the worst of them from a port is +2,310.8 ps.

The demo flat_gates_held ran the shift session at SS with the gates held (CHECKS_OPEN_GATES=0) from 10:55 to
11:20 and failed as it must:

::

  shift    SS         315.4      50.8        0.0      278.2       30.3     84637     79508        151052           0          0         0  FAIL
  FAIL  flat-timing/shift/SS/unconstrained: 151052 unconstrained endpoints, 79597 of them registers
  FAIL  flat-timing/shift/SS/unclocked: 79508 of 84637 registers without an active clock edge

Not run or not ended: the snapoff sessions on the new script were stopped at 11:53 and again at 12:04, when
the machine ran short of memory, and were not started again, so snapoff has no C05 figures. The demo
clock_slow_root was killed for memory at 11:54 and did not report. The demo utilization_rows failed without
naming its fault, because this build has no placed partition DEF of its own. With the reference build's placed
DEFs it fails on utilization/sre_part/short_rows as it must. The other demos failed on their items.
