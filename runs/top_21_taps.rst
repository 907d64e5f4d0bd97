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
