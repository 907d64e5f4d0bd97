Top run T05: clock tree
=======================

The placed top went through the new stages 4_cts (trunk, H-tree, taps, the tree builder below the taps, setup and
hold repair at SS) and 4_hold (hold repair at FF, with the partition's fast view), at first on the partition views
of 11:30, written from the partition's tree stage (about 216 ps inside the partition at SS), and from 12:37 on the
routed partition views (198 ps at SS and 131 ps at FF at 20 ps of input slew). The RTL of the last two runs is
commit cb756fe. Arrivals are rising edges midway between early and late, in ps, at SS unless marked.

Gated branches
--------------

The first tree hung every top sink of a column, registers and the top's own clock gates alike, on one tap. The
tree builder balanced the gates' clock pins with the registers, so that the 10,900 registers behind the gates
came a whole gated tree (80 to 125 ps) and the gate late:

::

  tap clock_tap_1 registers 6243 min_ps 436.1 mean_ps 519.2 max_ps 582.5
  tap clock_tap_2 registers 6149 min_ps 476.9 mean_ps 569.6 max_ps 626.1
  spread_all_ps 190.1

The top's own clock gates now hang from taps of their own, and so do the registers of the north and south lane
strips, whose trees cross 170 um of partition. Each branch is delayed to the latest branch's mean by BUFx4 cells
in front of its first buffer, the partitions' registers counted through the view's clock latency. That brought
the spread over all registers to 46 ps on the same placement.

Partition clock enable
----------------------

With the partitions' gates clocked at the pins' arrival (about 250 ps) and the sequencer at the registers' mean,
the enable paths lost the difference and crossed the die:

::

  u_power_seq.state_q[1]$_DFFE_PP_ (CLK 511.1) -> 6 buffers -> u_clock_gate4.u_icg/ENA (CLK 206.0)
  -57.3   slack (VIOLATED)

The partition clock enable (u_power_seq.state_q[1]) is now clocked from the gates' own branch, and its paths
into the sequencer's other registers are padded for hold. It left the worst paths.

Pins and wires
--------------

Global routing warned that 1,001 east, north and south pins lay outside the die (GRT-0036): each pin's shape
was centred on the die edge. The floorplan now places every pin with its shape inside the die, and the floorplan
check fails a pin whose shape reaches outside it. A copy of 2_floorplan.def with apb_irq moved back onto the edge
fails it:

::

  FAIL pin apb_irq reaches outside the die (472.898 265.024 473.398 265.056)
  FAIL pin apb_irq at (473.148, 265.040) on M6, not on the east edge beside the spine

On the first routed top, the lane strips' taps came 25 to 55 ps after the mean (north_2 at 556 ps against a
mean of 501), although they had been balanced. Their path showed one long wire behind the tap:

::

  clock_tap_north_2/Y (BUFx16f)               435.3
  clkbuf_0_clock_tap_north_2/Y (BUFx16f)      566.6   (131.3 ps on 19 fF)

The router had drawn the tree's wide-rule wires on M6 and M7 at the least width (DRT-9973), so the estimates,
made for a double-width wire, had half the resistance of the routed one. Balancing on global routes alone did not
cure it (the spread rose to 133 ps). The trunk and the H-tree now get double spacing at the layers' own width, the
tree builder's own nets no rule, and the branches are balanced on global routes. The lane strips' taps then came
within 40 ps of the mean once routed, with 5 um of wire left as taper:

::

  tap clock_tap_north_2 registers 16 min_ps 497.1 mean_ps 500.3 max_ps 508.9
  tap clock_tap_south_3 registers 16 min_ps 452.1 mean_ps 453.5 max_ps 456.5
  top_latency_mean_ps 492.7
  partition_latency_mean_ps 487.2
  spread_all_ps 88.8

Hold at FF
----------

With a hold margin of 5 ps at FF on placement estimates, the routed top missed hold at FF by 10.1 ps at the
memory port's read data inputs (mem_rd_data to u_split.gen_beat[*].data_q). The fast corner's repair now keeps
20 ps in hand, which took 12,313 hold buffers against 5,651 and left 1.1 ps:

::

  mem_rd_data[240] -> u_split.gen_beat[1].data_q[240]$_DFF_P_/D   -1.1   slack (VIOLATED)

Results
-------

==============================================  ========  ========  ==========  ========
Run                                             WNS SS    TNS SS    Hold        Spread
==============================================  ========  ========  ==========  ========
0ea08c5, one tap a column (4_cts, before        -144.5    -59,372   -159.8      190
repair)
0ea08c5, gate and lane taps, branches           -72.5     -2,586    +7.2        46
balanced (4_cts)
0ea08c5, u_rst_sync kept out of the chains,     -93.5     -14,066   +5.2        68
enable on the gate branch (4_cts)
0ea08c5, routed views, routed, double width     -68.1     -452      +1.8,       102
                                                                    FF -17.4
0ea08c5, routed views, balanced on global      -52.9     -510      -8.3,       133
routes, routed                                                      FF -31.3
cb756fe, double spacing only, routed            -57.7     -898      +9.6,       85
                                                                    FF -10.1
cb756fe, FF hold margin 20 ps, routed           -62.2     -294      +24.9,      89
                                                                    FF -1.1
==============================================  ========  ========  ==========  ========

TNS is in ps, and hold is the worst at SS unless marked. The routed rows are timed on extracted wires. The first
three rows are timed on placement estimates after the tree stage.

Not checked: the tree with the partition views that the partition's flow will write from RTL cb756fe (the
views of 12:37 come from the commit before it), and sign-off's clock checks, which need final.def. Insertion
at the SRAMs inside the partitions is taken from the partition's own record, not measured here.
