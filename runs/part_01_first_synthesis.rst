Partition run 01: first synthesis of the partition RTL
======================================================

The first synthesis of the committed partition RTL (commit d6d26a7) ran as soon as ``rtl/sre_part.sv``
elaborated with its units. Three coder units (sre_crc32, sre_unpacker, sre_decoder) were still shells with
their outputs tied to 0, so the count is a lower bound.

::

  Note: [FLOW-040] 21038 cells, 5584 of them registers, area 7342.7; the clock of 666 ps is missed by 45 ps,
  by an estimate of the layout (wires, clock tree, buffers at the ports)

=====================================  ==============  ==================
Figure                                 Run 01          Plan
=====================================  ==============  ==================
cells                                  21,038          35,000 (limit 70,000)
registers                              5,584           not planned
cell area without SRAMs                3,215 um2       about 4,000 um2
SRAM area (Liberty)                    4,128 um2       4,213 um2 (LEF)
=====================================  ==============  ==================

The count is 60% of the plan's estimate and far under the limit, so the planned core (100 x 130 um) stays. The
cells are small on average (0.15 um2 each), because a quarter of them are flops at 0.29 um2 and most others are
two-input gates. The area, not the count, sets the utilization: the floorplan of this netlist came to 58.5%.

Later RTL (commit c1c76cc, with sre_unpacker and sre_decoder written, sre_crc32 still a shell) gave 25,446
cells, 6,958 registers and 3,959 um2 of cells, which is the plan's area. Its floorplan came to 67.0% once the
scan flops were in (run 03).
