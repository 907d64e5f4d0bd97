Partition run 12: hold at the fast corner
=========================================

The tree stage of run 11 repairs hold at the slow corner only. Timed at the fast corner (FF, 0.77 V, 25 C) on
placement estimates, its database missed hold by 1.6 ns in total:

::

  FF setup 103.4 hold -9.6 hold_tns -1566.2
  u_lane.rdata_q[107]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  167.12  157.52   -9.60 (VIOLATED)
  u_ckpt.u_bank_a_hi.u_ram/wd_in[63] (fakeram_256x64)  193.61  189.86   -3.76 (VIOLATED)
  u_ckpt.u_bank_a_lo.u_ram/wd_in[14] (fakeram_256x64)  193.85  192.50   -1.35 (VIOLATED)

The misses were at the lane input registers, whose rb_rdata inputs keep only 10 ps outside, and at two SRAM
write data pins of the north checkpoint bank. A stage 4_hold now repairs hold at the fast corner in a session
of its own, with the FF Liberty alone (378 endpoints, 509 hold buffers). Its buffers cost the slow corner
setup on the global routes, so the global route stage now repairs setup there and reroutes the moved cells.

==================================  ==========  ==========  ==========  ===========
Stage (RTL e191afe)                 SS setup    SS hold     FF hold     Area (um2)
==================================  ==========  ==========  ==========  ===========
4_cts                               +19.5       +7.3        -9.6        10,643
4_hold                              none        none        +5.0        10,686
5_grt, no setup repair              -13.5       +7.9        not timed   10,686
5_grt, setup repaired on routes     +8.7        +11.9       -3.9        10,684
==================================  ==========  ==========  ==========  ===========

The slow corner figures of 5_grt use global-route parasitics. The fast corner figures use placement estimates,
because the global routes are not kept in the database. After the setup repair on the routes, five lane input
registers (u_lane.rdata_q) miss hold at the fast corner by up to 3.9 ps, 297 ps in total; the SRAM inputs hold
with 20 to 27 ps to spare there. The final global route had no overflow in its last report, 106% at its
tightest spot and 363,415 um of wire. Detailed routing, extraction and a fast-corner pass after the setup
repair were not run.
