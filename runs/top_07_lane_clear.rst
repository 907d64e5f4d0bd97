Top run 07: lane strip clear registered, memory-port buffer backed out
======================================================================

Two RTL changes were tried on the top after run 06. The first (ac6539e) moved mem_wr_ready and mem_rd_valid off
the enables of the merger's and splitter's clock gates, with a two-entry output buffer and a 2:1 select in front
of mem_wr_data. Its placement missed by 37.7 ps, and after the clock tree the select made the output the worst
path:

::

  u_merge.out_read_q[4] -> mem_wr_data[34]        -99.1 (4_cts, SS)
  mem_wr_ready -> u_merge.port_valid_q            -87.9 (4_cts, SS)

That is worse than the 62 ps of the gate enables it removed, so the change was backed out (37994ec). The
placement's worst path of that run was another one, from the restore beat count through the arbiter's accept
across the die to the lane strips' counters:

::

  u_cdc.config_clk[11] -> ... -> u_lane_finish.finish_q[7]   -37.7 (3_place, ideal clocks)

The lane strips now clear their counters a cycle after the accept (23016e1). The first shift comes seven cycles
after the accept, so the counts are unchanged, and the testbench passes all twelve runs.

=================  ===============  ===============
Stage (SS)         Run 06, cb756fe  Run 07, 23016e1
=================  ===============  ===============
synthesis cells    42,101           42,285
3_place WNS        -4.8             -16.9
3_place TNS        -6               -151
4_cts WNS          -102.2           -86.8
5_grt WNS          -65.1            -76.2
6_route WNS        -62.2            -48.3
6_route TNS        -294             -197
6_route hold, SS   +24.9            +1.0
6_route hold, FF   -1.1             -9.3
router violations  0                0
=================  ===============  ===============

The four worst routed ends are still the memory port's handshake inputs into the merger's and splitter's clock
gate enables. Hold at FF now misses by 9.3 ps, and no hold repair was tuned for this run. Neither is closed.
The spread of the register arrivals was 86.7 ps at SS after the tree, against 120 ps.
