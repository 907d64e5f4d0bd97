Partition run 02: setup repair at placement
===========================================

The first placement of the partition (commit d6d26a7) ran global placement, the scan stitch, a timing-driven
incremental placement, repair_design and legalization, with no setup repair. It missed the 666 ps clock at the
slow corner on ideal clocks.

::

  stage 3_place
  wns_ps -148.9
  tns_ps -55545.5

The worst paths ran through the packer (u_packer.held to u_packer.stage_bytes, a full adder, a MAJ gate and
then four buffer levels of a select that fans out to some 500 pins), and repair had taken INVxp33 cells, which
synthesis does not use. The failing endpoints, by register:

================================  =========
Register                          Endpoints
================================  =========
u_packer.assembly                 98
u_packer.rot_bytes                94
u_fifo.taken_word                 47
u_encoder.entries                 38
u_fifo.in_data_q                  26
================================  =========

Two changes followed. The layout flow now bars the same weak cells as synthesis (``::flow(dont_use)``), and
the placement stage runs ``repair_timing -setup`` on ideal clocks after repair_design, with a legalization
after it. Hold waits for the clock tree.

==========================  ===========  ===========  ==========
Run 02                      WNS (ps)     TNS (ps)     Area (um2)
==========================  ===========  ===========  ==========
no setup repair             -148.9       -55,545      8,011
weak cells barred           -112.0       -42,425      not read
with setup repair           +26.1        0            8,133
==========================  ===========  ===========  ==========

The paths were reported to the owners of the units. The repair fixes them by sizing and buffering, which costs
area, and the fix in the RTL (copies of the select registers) is theirs to decide.
