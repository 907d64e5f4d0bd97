Top run 21: the late clock taps of lanes 1 and 2
================================================

Run T21 is the top's layout after one more change to its ECO stage (flow of 1937091, RTL 8f4f12d), for the port
skew that the sign-off T20 read at the lane finish registers of lanes 1 and 2 (runs, top 20). The settings
changed, so ``make gds-top`` laid out the whole top again from the floorplan, 11 min 37 s on CPUs 8 to 11 with
four threads; the stages before the ECO repeat run T19's figures.

The chains of delay buffers ahead of the clock taps were sized at placement. After routing, the first tree stages
of the north taps 1 and 2 drive long wires (83.4 and 88.0 ps at FF in the flow's reading, 29.4 ps on north_0), and
their registers came out 30 to 40 ps after the other port registers. The ECO now takes the last two delay buffers
out of the chain ahead of clock_tap_north_1 and the last one ahead of clock_tap_north_2
(``::eco(tap_delay_cuts)``), before its repairs, and routes the joined nets again.

A reading of the final top by a script of the flow's timer outside the flow (not a check of the project; its set
of port registers is wider than the sign-off's), at TT and FF with the final extraction: no lane finish register
stands more than 25 ps from the mean arrival of that set any more, where finish_q[1] stood 38.4 ps after it at FF
on run T19.

==============================  ============  ============
Figure (flow, ps)               T19 final     T21 final
==============================  ============  ============
setup, SS                       +1.9          -0.6
TNS, SS                         0             -1.1
hold, FF                        +12.8         +12.6
router violations               0             0
top cell area (um2)             12,448        12,466
==============================  ============  ============

ECO log: 3 delay buffers taken out, 1,348 port buffers, 42 hold buffers taken out on 106 ends, 29 cells to LVT,
7,912 cells new, resized, moved or mirrored, 13,835 nets routed again. GDS sha256 666c7157...

The flow's own final timing misses by 0.6 ps at SS on mem_rd_data[111] into u_split.gen_beat[1].data_q[111],
through six hold buffers that the flat port hold needs; the ECO's repairs took out 42 hold buffers here where they
took out 90 on run T19, as fewer ends stood under 5 ps before the trim. The sign-off read the same class at +2.9 ps
on run T19 (T20). signoff/pending holds the flow gate's row for it.

The whole sign-off of this layout is run T21, started at 20:38 on commit 1937091.

Whole sign-off T21 and two trials
---------------------------------

The whole recorded sign-off of this layout, ``signoff run signoff/sre_top.toml --record -j 12`` on 1937091,
started at 20:38. Its slack check failed after 1,712 s:

::

  FAIL  slack        52 of 54 items passed, 1712 s
          fail setup/func/SS: -0.004351 ns (at least 0), mem_rd_data[111] to u_split.gen_beat[1].data_q[111]$_DFF_P_/D;
          6 of 31646 endpoints miss, by 0.009526 ns in all
          (the same in snapoff)

The path is the flow's worst, through the same six hold buffers (222 ps at SS). The sign-off counts the port's
budget from u_merge.gen_buffer[1].gen_entry[4].word_q[2] at 522.7 ps at SS, where the flow's own session counted
from a register at 518.8 ps, so the sign-off reads this class about 4 ps worse than the flow; on run T19 it read
it 1 ps better (+2.9 against +1.9). At FF the same budget counts from a register at 289.8 ps and the beat
registers are clocked at 332.5 ps, so their inputs need about 80 ps of hold buffers at FF, which cost 222 ps at
SS. The class has no margin for the difference between the two readings.

Four trials of the ECO in a scratch copy of the build, judged by the flow's own final timing at SS and not kept:

- Hold buffers on input paths still under 15 ps at SS in the ECO's session to LVT, with the hold they give up
  repaired again by LVT buffers alone: the ECO's session saw two such buffers (its estimate before the routes is
  optimistic), and the final timing read +0.1 ps, with mem_rd_data paths of the same class at +1.2 to +2.3 ps.
- Every hold buffer behind mem_rd_data (1,091 of 1,186) to LVT, and the hold repaired again with LVT buffers
  alone: -4.7 ps, TNS -59.9 ps. An LVT chain that gives the same hold at FF is not faster at SS here.
- One delay buffer out ahead of clock_tap_port_3, the tap of the beat and output entry registers, whose chain of
  buffers makes it early at SS and late at FF against the budget's reference, so that the inputs would need fewer
  hold buffers: -17.1 ps, TNS -351.0 ps, on other inputs (frz_ack into its synchronizer, rb_rdata into the
  partitions), because the tap's 1,024 registers moved the mean arrival from which every budget counts.
- The extra hold at FF on mem_rd_data (``::eco(port_hold_margin)``) at 7 ps instead of 10: -8.6 ps, TNS -17.5 ps.
  The ECO's session found fewer ends under 5 ps before its routes (59 against 106) and took out fewer hold buffers
  (15 against 42).

The ECO decides on its session's timing before it routes the changed nets again, and on this class that timing
reads several ps better than the extraction after the routes; its result moves by several ps, either way, with any
change of its inputs. A repair of this class needs its margin, or a second pass on the extracted routes.

Run T21 ended at 23:39 (3 h 1 min, beside the trials and the own checks C09) with SIGNOFF FAIL: 28 checks passed,
among them drc (no marker beyond the stock rules), lvs, ir, routing, levels (the partition's run 18) and faults
(3 of 3); slack and clocks failed:

::

  FAIL  clocks       23 of 24 items passed, 10521 s
          fail port_skew/func/SS/clk: 0.033785 ns (at most 0.0333), u_iso1.open_q[0]$_DFF_P_/CLK at 0.4531, mean
          0.4869; 2 of 1110 port registers over

The port skew at TT and FF passes now, but two cuts ahead of clock_tap_north_1 were one too many at SS: its
registers (u_iso1.open_q[0] among them) now stand 33.8 ps before the port registers' mean at SS, 0.5 ps over. One
buffer of that chain is about 20 ps at SS and 15 ps at FF, so one cut ahead of north_1 leaves about 14 ps at SS
and 29 ps at FF against the 43.8 ps that T20 read there; that is the next layout's setting. signoff/pending lists
both misses (sre_top:slack, sre_top:clocks).
