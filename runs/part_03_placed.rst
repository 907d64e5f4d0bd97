Partition run 03: placement of commit c1c76cc
=============================================

This run placed the partition RTL of commit c1c76cc, in which every unit but sre_crc32 is written. It is the
reference placement for the early sign-off (run 05).

::

  Note: [FLOW-040] 25446 cells, 6958 of them registers, area 8087.3

  stage 3_place
  wns_ps 21.7
  tns_ps 0.0
  hold_wns_ps 2.9
  Design area 8929 um^2 69% utilization.

Before the setup repair the worst slack was -204 ps, at u_encoder.grp_bytes[127] from u_encoder.read_pointer[0]:
a pointer decode of two gates, four buffer levels of about 360 ps that fan the select out to some 500 byte
multiplexers, and three gates. The packer's rotation select (u_packer.stage_shift to u_packer.rot_bytes,
-153 ps) and the lane write data select (u_lane.shift_count to u_lane.wdata_q, -50 ps) are built alike. The
repair resized 10,657 cells (5,548 of them to another flavour) and added 1,090 buffers. The paths went to the
owners of the units with their start, end and logic.

The fan-out limit of placement was tried at 24, 48 and none. All three met the clock, at 8,929, 9,010 and
8,991 um2, so it stays at 24.

===============================  ==========  ==========  =========  ===========
Stage                            WNS (ps)    TNS (ps)    Hold (ps)  Time (s)
===============================  ==========  ==========  =========  ===========
synthesis (estimate)             -42         none        none       6
placed, before setup repair      -204.3      -65,619     none       none
placed                           +21.7       0           +2.9       20
===============================  ==========  ==========  =========  ===========

The check script passed on both DEF files, with chains of 1,159 and 1,160 flops and 68.6% utilization placed.
Hold is on ideal clocks and means nothing before the tree. Routing, overflow and DRC were not run.
