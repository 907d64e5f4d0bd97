Partition run 06: cell area against the planned core
====================================================

The partition RTL of commit bc04bce, with every unit written but sre_crc32, was synthesized and placed in the
planned core of 100 x 130 um. Its floorplan started at 74.3% utilization against the planned 63%, and the
floorplan check failed:

::

  Note: [FLOW-040] 31468 cells, 8121 of them registers, area 8944.0

  utilization 74.3%, die 104.328 x 134.460 um, core 100.008 x 130.140 um
  miss: utilization 74.3% outside 55% to 70%

=====================================  =================  ====================
Figure                                 Run 06             Plan
=====================================  =================  ====================
cells                                  31,468             35,000 (limit 70,000)
registers                              8,121              not planned
cell area without SRAMs                4,816 um2          about 4,000 um2
utilization at the floorplan           74.3%              63%
utilization placed                     76.7%              none
logic band between the columns, full   73%                none
=====================================  =================  ====================

The count is under the plan's estimate, but the cells are larger than it assumed, and a quarter of them are
flops, which grow by 0.073 um2 each as scan flops. Placement still met 666 ps on ideal clocks (WNS +12.1 ps),
but a band 73% full on M2 to M5 was judged too dense to route, and the CRC unit is still to come.

The core was made 100 x 150 um (556 rows, die 104.328 x 154.440 um), which returns the start to 64.5% (run
07). The width stays, because the SRAM columns and the lane pins between them set it. The 20 um of extra height
becomes rows of the full core width under the FIFO SRAMs, next to the spine pins, and the top's die grows from
about 370 to 406 um in height. The other way, a core of 120 x 130 um, would have widened the top's die to
about 541 um and lengthened the spine.

Two other changes came with this RTL. PART_SCAN_CHAINS became 8, so the flow now counts the chains from the
netlist's scan_in ports. And the layout flow now times scan_en over seven cycles (4,662 ps, under the 5,000 ps
shift period), because its tree, timed over one cycle of 666 ps, took 2,175 buffers; with seven it took 512,
and the placed area fell from 9,989 to 9,844 um2.
