Partition run 07: placement in the 100 x 150 um core
====================================================

The partition RTL of commit 622721f (sre_crc32 still a shell) placed in the core of 100 x 150 um:

::

  Note: [FLOW-040] 31817 cells, 8121 of them registers, area 8949.5

  stage 3_place
  wns_ps 28.4
  tns_ps 0.0
  hold_wns_ps 1.3
  Design area 9865 um^2 66% utilization.

  utilization 64.5%, die 104.328 x 154.440 um, core 100.008 x 150.120 um   (floorplan)
  chains: [1016, 1015, 1015, 1015, 1015, 1015, 1015, 1015] flops
  utilization 65.7%, die 104.328 x 154.440 um, core 100.008 x 150.120 um   (placed)
  2361 passed, 0 failed

==========================  ==========  =========  ==========  ==========
Core                        WNS (ps)    TNS (ps)   Area (um2)  Placed
==========================  ==========  =========  ==========  ==========
100 x 130 um (run 06)       +35.7       0          9,860       75.8%
100 x 150 um                +28.4       0          9,865       65.7%
==========================  ==========  =========  ==========  ==========

The stages took 12, 3 and 32 s on 4 threads. Timing is on ideal clocks at the slow corner, with the scan flops,
5% OCV and 20 ps of uncertainty. Hold means nothing before the tree, and routing, overflow and DRC were not run.
The picture ``part_07_placed.png`` was drawn from this run's DEF by ``make picture-part``.
