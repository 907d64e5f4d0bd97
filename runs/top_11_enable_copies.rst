Top run 11: partition clock enable copies beside the gates
==========================================================

The flat clock check of run C01 measured a skew of 260.1 ps at SS and 157.1 ps at FF over every flop and SRAM
clock pin, against 120 ps, through one register. The sequencer's partition clock enable (u_power_seq.state_q[1])
was clocked from the partitions' gate branch, about 250 ps before the other registers, because the eight
partition clock gates are clocked that early and its path across the die to them had missed by 57 ps from a
register at the mean arrival (run T05). Without it the skew was 109.5 ps at SS and 71.5 ps at FF.

Each partition clock gate now has its own enable register (part_clken_q[p]) in the top. The copies load the
sequencer's next clock enable bit (part_clken_next, built like clamp_open_next), so every copy equals
state_q[1] from the first clock edge on. They stay out of the scan chains like the clamp enable copies. The
early register setting is gone from the tree stage, which now moves each copy, with the inverter that synthesis
puts between its QN and the gate's ENA, 1 um beyond its gate into the spine, legalizes them and hangs the copies
and state_q[1] from the registers' taps. The RTL is that of ef659cd and the flow that of 319301a. The
partition's views and GDS are those of 15:37 and 15:45 (GDS sha256 834c37e1...), read from the main build.

The enable paths on the final layout were timed on its extraction in a separate session. Copy 4 stands at
(61.830, 179.280) and its gate at (61.776, 178.200). Its path, and the worst ends of the eight gates and of the
copies:

::

                      523.5  523.5   clock network delay (propagated)
     1    0.8   34.5   90.8  614.4 v part_clken_q[4]$_DFF_P_/QN (DFFHQNx2_ASAP7_75t_R)
     1    0.6   19.3   18.4  632.8 ^ _045704_/Y (INVx1_ASAP7_75t_R)
                19.3    0.1  632.8 ^ u_clock_gate4.u_icg/ENA (ICGx2_ASAP7_75t_L)
                      253.0  919.0   clock network delay (propagated)
                             247.3   slack (MET)

  u_clock_gate6.u_icg/ENA (ICGx2_ASAP7_75t_L)  869.7  662.9  206.8 (MET)               setup, SS
  u_clock_gate0.u_icg/ENA (ICGx2_ASAP7_75t_L)  174.8  335.0  160.2 (MET)               hold, FF
  part_clken_q[4]$_DFF_P_/D (DFFHQNx2_ASAP7_75t_R) 1116.7 1093.9   22.8 (MET)          setup, SS

The last line is the path into a copy, from u_cdc.config_clk[3] through the sequencer's next state.

The flat clock check (``make clock-tree-check``) on the final layout of this run, with the pending row of the
skew removed:

::

  insertion 528.4 ps at u_merge.gen_buffer[5].gen_entry[3].word_q[8]$_DFF_P_/CLK, skew 104.0 ps (earliest 424.4 ps at u_part3/u_ckpt.u_bank_a_hi.u_ram/clk)
  insertion 360.1 ps at u_iso2.open_q[1]$_DFF_P_/CLK, skew 84.4 ps (earliest 275.7 ps at u_merge.header_q[43]$_DFF_P_/CLK)
  clock-tree: PASS

Setup regression
----------------

The final top misses setup by 53.4 ps at SS, where the main line's layout of 393762d met with +0.9 ps. The
misses are not on the new paths: the worst ends are mem_wr_ready into u_merge.u_skid_gate and u_out_gate and the
merger's own paths. The top's synthesis differs far beyond the eight registers: the main line's RTL, synthesized
again here, gives its 43,209 cells, and this RTL gives 42,158 in another mapping (1,250 more OA332x1, 749 fewer
AO332x1, 611 fewer INVx1). Placement then put the merger's clock gates between x 231 and 335 um (175 to 329 um
before), 61 of its 67 gates became nearest to column 2 (35 and 32 on columns 2 and 1 before), and one tap clocks
the 8,064 registers behind them from 433 to 531 ps. The memory port's gates came 47 ps earlier, and the register
that the port budget counts from 14 ps later:

::

  mem_wr_ready -> u_merge.u_skid_gate.u_icg/ENA, routed (6_route)
  main line: reference register 515.5, gate CLK 369.4, slack +4.1
  this run:  reference register 529.1, gate CLK 322.5, slack -53.5

A second trial held each gate, its copy and the inverter to a 3 um box at the floorplan, so that placement saw
the copies where they stay. Its placement timed better (-24.2 ps), but all 67 of the merger's gates came nearest
to column 2 again, and the ECO's hold buffers on rb_rdata into u_part0, u_part1, u_part4 and u_part5 left
-42.6 ps at SS in the final layout. That trial was not kept, and its flat check was not run.

==============================  ==================  ==================  ==================
Figure (flow, ps)               Main, 393762d       Run 11              Trial, box
==============================  ==================  ==================  ==================
3_place WNS, TNS (1)            -52.2, -6,195       -79.6, -15,096      -24.2, -939
4_cts WNS, hold                 -37.6, +5.4         -72.0, +7.0         -68.3, +6.3
4_hold hold, FF                 +12.7               +20.0               -4.9
5_grt WNS, TNS                  -28.6, -184         -75.1, -20,438      -27.8, -622
6_route WNS, TNS, SS            -2.3, -2.6          -53.5, -6,469       -12.8, -137
6_route hold, FF                -11.2               -5.8                -6.7
6_eco WNS, SS                   -1.3                -53.1               -42.1
6_eco hold, FF                  +8.7                +11.2               +12.7
final WNS, TNS, SS              +0.9, 0             -53.4, -5,415       -42.6, -11,015
final hold, SS                  +39.1               +38.1               +35.5
final hold, FF                  +9.2                +11.4               +13.3
router violations after ECO     0                   8                   0
spread of the flow, SS, FF      53.5, 43.1 (2)      102.8, 88.7         90.4, 77.1
top area (um2)                  12,137              12,714              12,583
flat skew, SS                   260.1 (C01) (3)     104.0               not run
flat skew, FF                   157.1 (C01) (3)     84.4                not run
flat insertion, SS, FF          513.9, 330.7 (C01)  528.4, 360.1        not run
==============================  ==================  ==================  ==================

(1) With the merger's and splitter's gates 170 ps early, as at every placement since run T08. (2) Without the
sequencer's early enable, which the flow's spread leaves out. (3) On the final layout of 17:28 (run C01), the
last one whose flat check is recorded.

The ECO's detailed route of this run ended with 8 violations, which the final layout keeps: a tie fault at each
of the east edge pins scan_out[56] to scan_out[61] and a corner and a metal spacing on M1 at _045811_.

The flat func sessions of the clock check also gave, over registers and ports together, setup -34.5 ps at SS
(mem_wr_ready into u_merge.u_skid_gate) and hold +18.6 ps at SS and +2.5 ps at FF, against +8.1, +8.5 and -0.4 ps
in run C01.

Tests
-----

The top's testbench passed in the simulator as sign-off runs it (``--only bench,coverage``): bench 16 of 16
items, coverage 3 of 3 (lines 99.2%, branches 98.6%). The sequencer has no unit test of its own. The gate-level
runs of the placed netlist passed (``make gate-tests``): all 80 top chains and 8 partition chains shift, the
partition clock gate enables, the clamp copies and the sequencer's state bits held in capture with 0 moves, and
the four-state runs ended without unknowns. In a scratch run outside the project, a bound comparison of every
copy with state_q[1] at each falling edge found 0 mismatches in the power, resets (seeds 1 and 2), workload,
random and errors tests, with state_q[1] rising 1 to 13 times a test. The same comparison on copies loaded from
state_q[1] itself found 25 mismatches in the power test, whose bench still passed.

Not run: the sign-off command beyond bench and coverage (slack, electrical, equiv, rtl, structure, gatesim, lvs
and drc), the flat timing check in snapoff and shift, the typical corner, and the flat check of the second trial.
The setup regression and the 8 router violations are open, and the merger's gates on one tap are the cause of the
first in this run.
