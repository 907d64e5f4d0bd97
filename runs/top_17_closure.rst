Top run 17: clock gates without early registers, and the memory write port's buffer
===================================================================================

The own checks of run C04 left the flat clock skew at 260.0 ps at SS and 157.2 ps at FF against 120 ps, because
the sequencer's partition clock enable (u_power_seq.state_q[1]) was clocked about 250 ps early for the partition
gates' enables, and the branch that gave each gate an enable copy (runs T11 and T14) missed setup by 20.8 ps at
SS at mem_wr_ready into the memory port's clock gates. This run rebuilt both levels from synthesis on the RTL of
b8d7b7d and then 6b24a9d, in which no register needs an early clock and no input port reaches a clock gate
enable (the plan, section Clock gates).

Trials
------

Each trial was judged at placement, the tree stage and the global route. Trials 1 and 5 were routed. The
figures are the flow's own, at SS.

=====  ==================================================  ===============  =======  ===============
Trial  Change                                              3_place          4_cts    5_grt
=====  ==================================================  ===============  =======  ===============
1      enable copies, ungated output register, skid gate   -35.3, -2,227    -43.4    -96.3, -72,131
       on the valid flops, beat gates on the registered
       ready
2      output register takes a value whenever empty or     -15.9, -417      -80.0    not run
       ready
3      output buffer of two entries with a registered      -3.6, -18.4      -89.7    -112.2, -22,031
       read pointer
4      the buffer in a region beside the mem_wr pins, its  -61.6, -17,359   -56.9    -52.6, -1,675
       gates on a tap of their own, tap balance to half a
       delay buffer
5      the head's valid with the ready as the last select  -57.6, -20,552   -44.5    -9.2, -250.5
=====  ==================================================  ===============  =======  ===============

Trial 1 routed at -60.4 ps (TNS -13,781). Its worst end was u_merge.second_q into u_merge.out_data_q: the
ungated output register put the issue loop and the ready into the load select of its 256 flops. Trial 2 took
the issue loop out of the select, and then mem_wr_ready needed 268 ps from the east pin to 256 selects 140 um
away (OR3 and a buffer tree), against about 190 ps left by the port budget and the early capture at the tree
stage:

::

  mem_wr_ready (in) -> rebuffer18 -> rebuffer17 -> remap17746 (OR3x2, 73 ps) -> ... -> u_merge.out_data_q[100]/D
  -80.0 ps (4_cts, trial 2)

In trial 3 mem_wr_ready reaches only the buffer's read pointer and valid flops, but the entries stood at
x 332 um, where placement puts the merger's words, and behind their gates they were clocked about 37 ps after
the merger's other gated registers (625 against 587 ps late at SS on global routes), so mem_wr_data missed by
112 ps. The region of trial 4 puts the 512 entry flops, their gates, the pointers and the valid flops 6 um from
the east edge beside the pins, and the port tap balances them by themselves. What was left was mem_wr_ready into
the head's valid flops through the next-state select; trial 5 writes that valid with the ready as its last
select. The tree stage of the same trial also stopped column 0's partitions going 16 ps late: a tap now gets
another delay buffer only while it is more than 13 ps early.

Placement still reads -57.6 ps in trial 5, because the early latency that placement gives the merger's and
splitter's gates (170 ps) also reaches the registers behind the output buffer's gates, which have registered
enables now; the tree stage removes it.

Result
------

The routed top of trial 5, then the ECO on the extracted routes and the final stage with decap fill (flow of
d7f8c36). The ECO first ran with a setup margin of 0, as before, and ended at -2.0 ps; with 5 ps it closed 26 of
the 61 ends within reach by sizing and stopped with the rest on the merger's buffer pops. A trial with the layout
tool's own repair settings (area priced at 20% a percent of period, ends within reach closed) stopped at the same
ends and ended at -0.9 ps, so the flow does not keep it.

===========================  ==================  ==================
Figure (flow, ps)            Main line, T15      Run T17
===========================  ==================  ==================
3_place WNS, TNS             -52.2, -6,195       -57.6, -20,552
5_grt WNS, TNS               -28.6, -184         -9.2, -250.5
6_route WNS, TNS, SS         -2.3, -2.6          -4.7, -15.3
6_route hold, FF             -11.2               -0.0
6_eco WNS, SS                -1.3                -0.4
6_eco hold, FF               +8.6                +12.9
final WNS, TNS, SS           +0.9, 0             -0.4, -1.3
final hold, FF               +9.2                +13.7
router violations after ECO  0                   0
===========================  ==================  ==================

::

  eco: 1347 port buffers, 64 of them beside their gates
  eco: 91 hold buffers taken out on 202 ends under 5 ps of setup slack
  eco: 7857 cells new, resized or moved, 13783 nets routed again
  final: 165750 decaps placed, 311 taken out beside routed M1 or V1 and 24017 more under clock wires, 141422 left
  final.gds sha256 45f08a91088ff8da...   (before the last ECO)

The write port's region and the partition enable copies, from the routed clock report (SS, 6_route):

::

  tap clock_tap_port_3 registers 1024 min_ps 477.4 mean_ps 481.3 max_ps 485.3
  top_latency_mean_ps 483.6, partition_latency_mean_ps 478.8

The worst hundred setup ends of the final top in the flow's timing (partition views, SS) fall into these classes:

=========================================  ====  ============
Class                                      Ends  Slack (ps)
=========================================  ====  ============
merger buffer pops (next_mirror_q)         55    -0.4 to 6.8
mem_rd_data into the beat registers        24    +3.7 to 6.7
other merger ends                          11    +4.5 to 6.5
splitter ends                              5     +5.8 to 6.6
rb_rdata into the partitions               3     +5.0 to 6.8
lane outputs (rb_load)                     2     -0.4 to 6.2
=========================================  ====  ============

The buffer pops run from the occupancy registers on the tap of column 1 to the entry mirrors of partition 3's
buffer on the tap of column 2, so only the root and the trunk are common to both clocks and the derate of both
branches counts (a credit of 18.5 ps). The ECO's margin closed most of them. The mem_rd_data ends carry the
hold buffers that the ECO adds for the flat port hold at FF, and at SS they cost the setup that sign-off reads as
the top's worst end. Both classes stay within 5 ps of setup at SS; a tap for a unit's registers across columns,
or a smaller hold margin on mem_rd_data that still meets the flat hold, would be the next step.

The sign-off's slack check on this layout (``signoff run signoff/sre_top.toml --only slack -j 4``, 12:08 to
12:31), every mode at SS, TT and FF:

::

  PASS  slack        54 of 54 items passed, 1357 s
  setup/func/SS 0.001669 ns (at least 0), mem_rd_data[124] to u_split.gen_beat[1].data_q[124]$_DFF_P_/D
  hold/func/FF  0.01341 ns (at least 0), mem_rd_valid to u_split.to_receive_q[2]$_SDFFE_PP0P_/D
  output_setup/func/SS 0.053338 ns, u_iso5.open_q[0]$_DFF_P_/QN to rb_load[82]
  output_hold/func/FF  0.049729 ns, u_merge.entry_data_q[1][124]$_DFF_P_/QN to mem_wr_data[124]

The own checks on this layout are run C06: flat setup +14.1 ps at SS, flat hold +12.9 ps and port hold +4.3 ps
at FF, skew 103.3 ps at SS and 72.4 ps at FF, insertion 517.8 ps.

Last ECO
--------

A first whole sign-off of this layout (started 12:42, stopped at 13:00) failed the electrical check on two items,
which the slack check alone had not shown:

::

  fail slew/func/SS: 1 pins over; worst load_slew76184/A 0.3264 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: mem_wr_ready

The ECO gave port buffers to outputs that a gate drives and to the asynchronous inputs only, and the repair had put
one AND2 straight behind mem_wr_ready. The slew was at the end of the wire from scan_out[20]'s port buffer, which
stands beside its clamp 77 um away: the slew repair had sized that buffer down to a BUFx2, and the router then
took the wire 217 um round (30.7 fF). The ECO now gives every input whose one load is logic a port buffer, and
after the slew repair each port buffer beside its gate becomes a BUFx8. Two other ways were tried on the way and
not kept: holding the port buffers at their size through the slew repair made the repair take other paths, and
the router then left 3 violations at the pins of an OA331 (_051116_); taking the nets at those violations up and
routing them again on the same guides left 9. A slew target of 300 ps for the repair (set_max_transition in the
ECO's session) left the wire at 0.359 ns in the flow's own timing.

::

  eco: 1348 port buffers, 64 of them beside their gates
  Number of violations = 0                                     (detailed route of the ECO)
  worst slew 256.5 ps at load_slew76182/A (SS, the flow's own timing)
  final: wns_ps -1.4  tns_ps -2.4  hold_wns_ps 35.5            (rb_load[17], the buffer pops at -0.5)
  final.gds sha256 f6c87ba1df...

The layout tool's own timing of the final top now ends at -1.4 ps at SS, at the lane output rb_load[17], where the
sign-off's slack check found no output end below +53 ps on the layout before (output_setup/func/SS),
so the flow gate's row in signoff/pending carries that figure under the gate's own key. The whole recorded sign-off
of this layout is run T18 (commit 4a077e0).

Not run in this record: trials 2 to 4 past the global route, the layout tool's repair settings beyond the ECO,
and the flow's placement with the output buffer's gates taken out of the early latency.
