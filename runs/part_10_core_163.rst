Partition run 10: the core grown to 100 x 163 um
================================================

The RTL of commit 55fa689 added register copies of the wide selects in the coder units and equal stage
registers in the FIFO. In the 100 x 150 um core its floorplan started at 68.3%, five points over the required
63% and close to the check's bound of 70% at the time:

::

  Note: [FLOW-040] 35734 cells, 8709 of them registers, area 9485.4

  utilization 68.3%, die 104.328 x 154.440 um, core 100.008 x 150.120 um   (floorplan)
  utilization 69.9%, die 104.328 x 154.440 um, core 100.008 x 150.120 um   (placed)

The requirements fix the starting utilization at 63%, so the core was made 100 x 162.81 um (603 rows, die
104.328 x 167.130 um), sized from this RTL's cell area (doc/flow.rst, section Floorplan). The floorplan check
now holds the start to 60% to 66% and the placed partition to 60% to 70%, so that a further growth of the RTL
fails it. The top's die grows to about 432 um in height.

==========================  ==========  ==========  ==========  ==========  ===========
Core (RTL 55fa689)          Floorplan   Placed      WNS (ps)    TNS (ps)    Area (um2)
==========================  ==========  ==========  ==========  ==========  ===========
100 x 150 um                68.3%       69.9%       +35.4       0           10,497
100 x 163 um                63.0%       64.4%       +25.7       0           10,485
==========================  ==========  ==========  ==========  ==========  ===========

Both ran in clean clones of the repository with the RTL of commit 55fa689, the second at commit e9c2f2b. Before setup repair, the worst path was
u_ctrl.trailer_ready to u_fifo.ram_write_data[33], -129.4 ps, a select that fans out through five buffer levels
to some 400 multiplexers, followed by u_decoder.out_word at -118.3 ps; 483 endpoints missed. The repair met all
of them in both cores. The larger core lost 10 ps of slack to longer wires, and both are far inside the -33 ps
target. The chains hold 1,088 to 1,089 flops. The stages took 7, 1 and 18 s. The tree, hold and routing were
not run.
