Top run 14: closing the layout of the partition clock enable copies
===================================================================

Run T11 gave each partition clock gate its own enable copy (RTL ef659cd), which took the flat clock skew within
its limit, but its final top missed setup by 53.4 ps at SS at the memory port's clock gates and kept 8 router
violations. This run merged the main line (M9 order of 1df16a8, runs T10 and T12, the own checks' stamp rule)
into the branch and rebuilt the top from synthesis with the same RTL and the partition views of run 16. The
merged flow gave the figures of run T11 to the global route (3_place -79.6 ps, 5_grt -75.1 ps and TNS
-20,438 ps) and was stopped there. The final layout of this run is that of the flow committed with this record.

Causes
------

The merger as a whole is placed as on the main line: its 13,500 cells fill the same bins of 40 um in x and 20 um
in y to within 200 cells a bin. Only its 67 clock gates moved. At placement they are clocked 170 ps early, so they are drawn toward their enables, and
the merger's entry gates stood a median 55 um and up to 90 um from the middle of their 128 registers (main line:
30 um and 65 um). Their trees then ended 87 to 177 ps behind the gate, against 90 to 110 ps on the main line.
The tap that clocked 61 of those gates had its registers' mean arrival late already and took one delay buffer
instead of four, so every gate on it, the memory port's skid and output gates with them, was clocked 47 ps
earlier than on the main line:

::

  u_merge.gen_buffer[0].gen_entry[0].u_entry_gate.u_icg  gate 258.8 214.4  registers x 146.8..265.0  dist 87.6   (T11, 3_place)
  u_merge.u_skid_gate.u_icg  clk 322.5 ps (T11), 369.4 ps (main), reference register 529.1 and 515.5 ps

The repairs of the top then stopped early in every stage. The layout tool's repair prices area for a full core
and goes by its worst end, so with four fifths of the top's rows free it ended with hundreds of ends missing
(RSZ-9933, RSZ-9945, RSZ-9960 in the logs of run T11). The repair on the extracted routes changes almost nothing
on this top: it takes its own steps back when the full timing ends worse.

The 8 router violations of run T11 (6 opens at the pins of scan_out[56] to scan_out[61], one corner and one
metal spacing on M1 at an OA331x1) were not the ECO's port buffers: those stood where the main line's did. They
came back in other places in trials of this run, always at the pins of OA331x1 and OA332x1 cells in the spine
("more nets than tracks"), and a second call of the router did not clear them.

Fixes
-----

The tree stage moves every one of the top's own clock gates to the middle of the registers that it drives and
legalizes it before the tree is built. The memory port's skid, output and header gates hang from a tap of their
own (clock_tap_port_2), so that they are not clocked for the entries' deeper trees. The merger's gates now split
32 and 32 over the taps of columns 1 and 2, as on the main line.

Each stage of the top reads the layout tool's own repair settings from ``tools/repair_top.tcl``: area is priced
higher and the ends within reach are closed even where the worst end is not. Placement then ended at -29.8 ps and
TNS -52.5 ps instead of -79.6 ps and -15,096 ps.

The OA33 and AO33 cells get a site of padding on each side from the fast hold repair on. The router's
violations at their pins were gone in every later trial, and the final layout has none.

The repair on the extracted routes puts every new cell that stands in a lane strip into the strip's region. The
hold buffers between rb_rdata pins and the partitions had been legalized up to 69 um away, outside the closed
strips, and those inputs missed setup by up to 86 ps in a trial:

::

  [WARNING DPL-9537] On the routed layout 75 cell(s) moved over 12 rows, hold218416 by 69.4 um, since no place was free nearer.
  eco: 6 new cells joined their lane strips                           (final layout)

The same stage repairs mem_rd_data to 10 ps more hold at FF than the other ends (``::eco(port_hold_margin)``).
The own flat timing counts the port budgets from a register of both levels, which at FF clocked 17 ps before the
top's own reference in run C03 (268.6 against 285.8 ps), so mem_rd_data[85] into u_split.gen_beat[0].data_q[85]
met hold by 8.6 ps in the top's timing and missed it by 4.0 ps flat. In the final layout of this run the top's own
timing gives that end +34.0 ps at FF. mem_rd_valid is left out, because its hold buffers stand on the paths that
miss setup at SS into the splitter's to_receive_q and port_ready_q.

Trials not kept
---------------

The trials on the way were judged at the global route, the routed top and the ECO stage. Balancing the tree's
branches once more on the extracted routes, where the tree stage's global-route estimates had misjudged each
branch by 18 to 56 ps, brought the routed taps within 22 ps of each other, but it delayed the register that the
port budgets count from 20 ps more than the memory port's gates: the same routed layout ended at -40.6 ps with it
and at -20.8 ps without it. Holding the merger's 640 skid, output and header registers to a 54 um box west of
the memory pins (with that second balance) brought their arrivals within 6 ps of each other, but the gates still
led them by 100 ps and the top ended at -46.0 ps with 61 ends missing. A trial that left the memory port's gates
where placement put them, 40 um from the middle of their registers, ended with the skid enable at -36.1 ps
against -40.6 ps with them moved, both with the second balance and the first without the padding, so the trials
do not separate the effect of that move from the others.

Results
-------

The final layout (``build/sre_top/final.def`` of the branch's build):

::

  stage final         wns_ps -20.8  tns_ps -100.7  hold_wns_ps 36.3
  stage final_fast    wns_ps 117.8  tns_ps 0.0     hold_wns_ps 12.2
  -20.8 u_merge.u_skid_gate.u_icg/ENA
   -9.0 u_merge.u_out_gate.u_icg/ENA
   -3.7 rb_wdata[256]   (18 rb_wdata, rb_shift and rb_load ends of partition 2's lanes, -2.8 to -3.7)
   -3.4 u_split.gen_beat[0].data_q[229]$_DFF_P_/D
   -0.4 mem_wr_data[99]
  flow-check sre_top: 1 findings, FAIL   (sre_top:slack alone; drc, unrouted, supplies, macros, unmatched and unconstrained pass)

=================================  ==================  ==================  ==================
Figure (flow, ps)                  Main, T12           Run T11             Run T14
=================================  ==================  ==================  ==================
3_place WNS, TNS (1)               -52.2, -6,195       -79.6, -15,096      -29.8, -52.5
4_cts WNS, hold                    -37.6, +5.4         -72.0, +7.0         -49.1, +5.1
4_hold hold, FF                    +12.7               +20.0               +19.9
5_grt WNS, TNS                     -28.6, -184         -75.1, -20,438      -34.7, -977
6_route WNS, TNS, SS               -2.3, -2.6          -53.5, -6,469       -20.8, -35.7
6_route hold, FF                   -11.2               -5.8                -4.4
6_eco WNS, SS                      -1.3                -53.1               -21.0
6_eco hold, FF                     +8.6                +11.2               +12.3
final WNS, TNS, SS                 +0.9, 0             -53.4, -5,415       -20.8, -100.7
final hold, SS                     +39.1               +38.1               +36.3
final hold, FF                     +9.1                +11.4               +12.2
router violations after ECO        0                   8                   0
spread of the flow, SS, FF         53.5, 43.1 (2)      102.8, 88.7         71.7, 72.9
top area (um2)                     12,137              12,714              12,552
flat skew, SS, FF                  260.0, 157.2 (C03)  104.0, 84.4         93.5, 72.9
flat insertion, SS, FF             513.8, 330.7 (C03)  528.4, 360.1        524.4, 354.4
flat port hold, FF                 -4.0 (C03)          +2.5 (3)            +7.8
flat port setup, SS                +31.6 (C03)         -34.5 (3)           -2.1
=================================  ==================  ==================  ==================

(1) With the merger's and splitter's gates 170 ps early, as at every placement since run T08. (2) Without the
sequencer's early enable, which the flow's spread leaves out. (3) Over registers and ports together, from the
func sessions of run T11's clock check.

The partition clock enable copies are clocked from 496 to 514 ps at SS and their paths to the gates have
+214.9 ps of setup at SS and +166.1 ps of hold at FF.

The own flat checks ran on the final layout in the branch's build (``make -j 2 CHECKS_CPUS=11-14
CHECKS_THREADS=2 flat-timing-top clock-tree-check``, two sessions at a time because each reached 7 GB), with the
partition's final layout of run 16:

::

  insertion 524.4 ps at u_merge.out_data_q[164]$_DFF_P_/CLK, skew 93.5 ps (earliest 430.9 ps at u_part6/u_ckpt.u_bank_a_hi.u_ram/clk)
  insertion 354.4 ps at u_lane_finish.gen_lane[1].shift_q$_SDFF_PP0_/CLK, skew 72.9 ps (earliest 281.5 ps at u_part6/u_fifo.u_ram_lo.u_ram/clk)
  clock-tree: PASS

=======  ======  ==========  ==========  ==========  ==========  ==============  =======
Mode     Corner  Setup (ps)  Hold (ps)   Port setup  Port hold   Unconstrained   Result
=======  ======  ==========  ==========  ==========  ==========  ==============  =======
func     SS      +17.6       +37.1       -2.1        +19.9       0               open
func     FF      +295.0      +12.6       +125.4      +7.8        0               pass
snapoff  SS      +17.6       +37.1       -2.1        +19.9       0               open
snapoff  FF      +295.0      +12.6       +125.4      +7.8        0               pass
shift    SS      +334.6      +45.9       +279.5      +41.0       151,052         open
shift    FF      +474.7      +18.9       +428.5      +17.3       151,052         open
=======  ======  ==========  ==========  ==========  ==========  ==============  =======

::

  u_merge.u_skid_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)  968.2  970.3   -2.1 (VIOLATED)       func, SS, input ports
  flat-timing: OPEN (every miss is pending)

The flat timing reads the memory port's skid enable at -2.1 ps, where the top's own timing reads -20.8 ps: the
flat budget counts from a register of either level, and the extraction and the timer differ. Its pending row
is added with that figure. The skew row and the FF port-hold row matched no miss and are removed.

Open and not run
----------------

Setup at SS is not closed in the top's own timing. The memory port's enables miss because the skid and output
registers, which also launch mem_wr_data, spread over 95 um and their trees lead by about 110 ps, and mem_wr_ready
reaches the gates 117 ps after the port. A later port tap cannot mend them while mem_wr_data has 0.4 ps or less to
spare. The lane outputs of partition 2 and the splitter's beat registers miss by up to 3.7 ps. The RTL is that of
ef659cd.

The sign-off's slack and electrical checks (``signoff run signoff/sre_top.toml --only slack,electrical --out
build/signoff/sre_top.skew -j 4``) started at 07:02. They time the nine modes and corners one at a time, about
10 minutes each, and were stopped at 07:29 after two of them, so they gave no verdict. From their reports:

::

  func FF      hold  +12.4 ps  mem_rd_valid -> u_split.to_receive_q[4]     setup +419 ps, slew, load, period met
  snapoff SS   setup -22.9 ps  mem_wr_ready -> u_merge.u_skid_gate.u_icg
               setup -11.1 ps  mem_wr_ready -> u_merge.u_out_gate.u_icg
               setup  -5.3 ps  mem_rd_data[19] -> u_split.gen_beat[1].data_q[19]
               hold  +35.7 ps

The last of these is a cost of the hold margin of mem_rd_data, which the top's own timing reads at -3.4 ps at the
worst of those ends.

Not run: the sign-off command beyond the two timing runs above (the seven other modes and corners of slack,
electrical and every other check), a fresh-clone CI run, the partition's sign-off with this RTL, the testbench,
gate-level and equivalence runs of this netlist, and pictures of the layout.
