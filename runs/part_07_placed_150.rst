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
5% OCV and 20 ps of uncertainty. Hold means nothing before the tree.

A trial global route of this placement on M2 to M5, outside the flow (``global_route -allow_congestion`` on
``3_place.odb``), ended with no overflow after seven extra rounds:

::

  [INFO GRT-9038] Overflow of the first routes: 6484 tracks on 1255 gcell edges, 1255 edges short of tracks.
  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
  Total          1877602        400799           21.35%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (83.2, 25.1) (85.5, 27.4) um: 108% of what detailed routing can fill; 0.0% of
  the die is above 100%.
  [INFO GRT-0018] Total wirelength: 311864 um

The tightest spot is the lower corner of the east FIFO SRAM's pin edge. With the global routes as parasitics the
worst setup slack was +23.9 ps. The clock was routed as a signal net of 8,128 pins, since the tree is not built,
and detailed routing and DRC were not run.
