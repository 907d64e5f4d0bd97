Run C02: own checks on the final top of run T10
===============================================

The project's own checks ran on the final top of run T10 (flow 393762d, RTL 793af8b) with the partition's
final layout of run 16, on CPUs 9 to 11 for the clock tree and 6 to 11 for the flat timing, three threads a
session. The flat timer's stamp on its script and constraints had lost its rule, so a fresh build stopped on the
missing file; it has its rule again (2dffe31). The top of run T12 differs only in the M9 straps and a few wires of
the repair stage, and these checks were not run on it.

Flat timing
-----------

=======  ======  ==========  ==========  ==========  ==========  ==============  =======
Mode     Corner  Setup (ps)  Hold (ps)   Port setup  Port hold   Unconstrained   Result
=======  ======  ==========  ==========  ==========  ==========  ==============  =======
func     SS      +8.7        +37.1       +31.6       +9.1        0               pass
func     FF      +293.1      +12.6       +150.1      -4.0        0               open
snapoff  SS      +8.7        +37.1       +31.6       +9.1        0               pass
snapoff  FF      +293.1      +12.6       +150.1      -4.0        0               open
shift    SS      +315.4      +50.8       +278.2      +30.6       151,052         open
shift    FF      +463.6      +19.7       +440.6      +8.9        151,052         open
=======  ======  ==========  ==========  ==========  ==========  ==============  =======

The shift hold at the scan inputs, -25.7 ps at FF in run C01, is met now that the repair stage times the scan
ports. Its pending row matched no miss, so the check failed on that row until it was removed. The port hold at FF
is worse than in run C01:

::

  u_split.gen_beat[0].data_q[85]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  345.8  341.8   -4.0 (VIOLATED)
  u_split.gen_beat[1].data_q[85]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  344.8  341.8   -3.0 (VIOLATED)
  u_split.gen_beat[1].data_q[74]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  346.2  344.1   -2.1 (VIOLATED)

The top's own sign-off times mem_rd_data[85] into that register at +6.0 ps at FF. The flat budget counts from the
mean of all registers of both levels, and the repair stage now takes out hold buffers on the ends that miss
setup at SS, with a guard of 3 ps over its margin of 12 ps in its own two-corner timing.

Clock tree, SLVT, utilization, clamps
-------------------------------------

::

  insertion 513.8 ps at u_merge.gen_buffer[7].gen_entry[7].word_q[78]$_DFF_P_/CLK, skew 260.0 ps (earliest 253.8 ps at u_power_seq.state_q[1]$_DFFE_PP_/CLK)
  insertion 330.6 ps at u_lane_finish.count_q[6][7]$_SDFFE_PP0P_/CLK, skew 157.1 ps (earliest 173.5 ps at u_power_seq.state_q[1]$_DFFE_PP_/CLK)
  clock-tree: OPEN (every miss is pending)
  design (top + 8 parts)    397693    320312     77381         0    0.00  pass
  sre_top   final            88023      12138     139491     202659       74.8%       20.8%  report
  clamps: PASS

The skew stays open for the same register as in run C01. A branch that gives each partition clock gate its own
copy of the enable, loaded from the sequencer's next state like the clamp enables, brought the flat skew to
104.0 ps at SS and 84.4 ps at FF, but synthesis then mapped the top differently and its final layout missed setup
by 53.4 ps at the memory port's clock gates (run T11 of that branch, not merged).

Run C03: the same checks on the final top of run T12
----------------------------------------------------

The checks ran again on the final top of run T12 (flow 1df16a8), on CPUs 0 to 5 with two threads a session and
three sessions at a time, from 01:47 to 02:19. Every figure is that of run C02 within 0.3 ps: flat setup +8.7 ps
at SS, flat hold +12.6 ps at FF, port hold -4.0 ps at FF (open) and +30.3 ps at SS in shift, insertion 513.8 ps at
SS and 330.7 ps at FF, skew 260.0 ps and 157.2 ps (open), SLVT 0%, and every SNAP output clamped.

::

  flat-timing: OPEN (every miss is pending)
  clock-tree: OPEN (every miss is pending)
  vt-share: PASS
  utilization: PASS
  clamps: PASS

Run C04: the same checks on the final top of run T15
----------------------------------------------------

The checks ran again on the final top of run T15 (commit 5c48757, decap cells in the empty rows), on CPUs 11 to
14 with two threads a session and two sessions at a time, from 07:30 to 08:32. The flat netlist leaves out
364,222 fill, decap and tap cells, and the extraction of the top found the same 75,823 nets. Every figure is that
of run C03: flat setup +8.7 ps at SS, flat hold +12.6 ps at FF, port hold -4.0 ps at FF (open) and +30.3 ps at SS
in shift, insertion 513.8 ps at SS and 330.7 ps at FF, skew 260.0 ps and 157.2 ps (open), SLVT 0%, and every SNAP
output clamped.

::

  prepare: build/checks/prep/sre_top.v, 364222 fill and tap cells left out, 0 nets renamed
  func     FF         293.1      12.6        0.0      150.1       -4.0             0          80         0  open
  flat-timing: OPEN (every miss is pending)
  clock-tree: OPEN (every miss is pending)
  vt-share: PASS
  utilization: PASS
  clamps: PASS
