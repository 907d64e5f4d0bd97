Run C01: own checks on the routed and final layouts
===================================================

The project's own checks (``mk/checks.mk``: flat timing, clock tree, SLVT share, utilization and clamps) were
first run on the routed top of run T07 (6_route of 14:10, top RTL of 23016e1) with the partition's final layout
of 15:36 (run 15, RTL of cb756fe). They were then run on the top's final layout of run T08 (16:34) and on its
rebuild of 17:28 with the port buffers of 7d69922. Extraction, netlist copies and the timer ran on CPUs 12 to 14
with three threads, one or two timer sessions at a time. A session took 15 to 16 minutes and 7.1 GB: 3 minutes to read
the netlists and SPEF, 6 to 7 minutes in the port budget procedure of the constraints (the mean clock arrival
over 84,000 registers) and the rest in timing and reports. The SPEF of the top took 80 s, the partition's 35 s.

Clamps
------

On the routed top of run T07, 196 partition outputs reached a cell other than their clamp. The synthesized
netlist was clean, and the first misses came with placement:

::

  u_part0/rb_shift[13] reaches AO21x1_ASAP7_75t_R remap14142/A1
  u_part6/sp_out_data[127] reaches BUFx3_ASAP7_75t_R rebuffer37374/A
  u_part1/rb_shift[0] reaches BUFx4_ASAP7_75t_R hold22106/A
  u_part7/scan_out[6] reaches AND2x2_ASAP7_75t_R remap13390/B

Placement had merged clamps with the OR gate of the lane's last shift into AO21 cells, and repair had put
buffers between a partition pin and its clamp. A buffer on VDD whose input comes from a partition whose rail is
off is an unclamped crossing. The floorplan stage of the top now keeps the partition output nets and their
clamps from repair (run T08), and the check passes on the final layout.

=================  ======  ======  ======  ======  ======  ======  ======  ======  =====
Netlist            part0   part1   part2   part3   part4   part5   part6   part7   total
=================  ======  ======  ======  ======  ======  ======  ======  ======  =====
T07 synthesized    0       0       0       0       0       0       0       0       0
T07 6_route        29      6       6       64      49      19      4       19      196
final, 17:28       0       0       0       0       0       0       0       0       0
=================  ======  ======  ======  ======  ======  ======  ======  ======  =====

In the synthesized and the final netlist each partition has 306 clamped outputs, and sp_key has no load in
every netlist.

Extraction
----------

Two faults of the inputs were found on the way, and each now stops the check instead of giving wrong figures.
The trunk and H-tree buffers of run T07 had the names of the nets that they drive. The timer took the inner
nodes of those 106 nets for pins of the buffers and dropped them (3,429 warnings), so the trunk and H-tree
were timed without most of their wires. The extraction renames such nets, and since run T08 the buffers have a ``_buffer`` suffix. Later the
partition was rebuilt with a new grid and new pin positions, while the top of run T07 had been routed on the
old abstract. Extracted against the new LEF, 795 top nets had wires that reached no pin, and the timer stopped
on the SPEF:

::

  Error: 1670 build/checks/prep/sre_top.spef line 2347154, syntax error

The T07 figures below were therefore extracted with the abstract that the top was routed with.

Flat timing
-----------

Slacks in ps, between registers and on paths from or to a port, on T07 and on the final layout of run T08 (16:34):

===========  =======  ======  ======  =====  ==========  =========
Layout       Mode     Corner  Setup   Hold   Port setup  Port hold
===========  =======  ======  ======  =====  ==========  =========
T07 6_route  func     SS      -6.7    +15.3  -31.2       -11.8
T07 6_route  func     FF      +290.2  -2.4   +111.1      -10.9
T08 final    func     SS      +8.5    +37.1  +24.0       +8.0
T08 final    func     FF      +293.1  +12.6  +151.6      -0.4
T08 final    snapoff  SS      +8.5    +37.1  +24.0       +8.0
===========  =======  ======  ======  =====  ==========  =========

On T07 the flat setup miss was inside the merger (u_power_seq.state_q[4] through the arbiter to
u_merge.odd_read_q[4][1], -6.7 ps), the port setup miss was mem_wr_ready into the enable of u_merge.u_out_gate
(-31.2 ps), and the FF hold misses were mem_rd_data into u_split.gen_beat[1].data_q and an SI pin in the
splitter. The hold ECO and the LVT clock gates of run T08 closed all of them but one, which the rebuild of
17:28 keeps: at FF mem_rd_valid reaches u_split.to_receive_q[1] 0.4 ps short of hold.

::

  u_split.to_receive_q[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  336.1  335.8   -0.4 (VIOLATED)

Its input delay counts from the flat mean of all registers, which at FF lies 2 ps before the top's own mean, so
sign-off, which times the top alone, may find it met. The 80 endpoints counted as false only are the SI pins of
the first flop of each scan chain (64 in the partitions, 16 in the top), which only scan_in reaches outside
shift.

On the final layout of 17:28:

=======  ======  =========  =====  ==========  =========  =====================  ===========
Mode     Corner  Setup      Hold   Port setup  Port hold  Unconstrained          check_setup
=======  ======  =========  =====  ==========  =========  =====================  ===========
func     SS      +8.1       +37.1  +22.0       +8.5       0 (80 false only)      none
func     FF      +292.4     +12.6  +151.3      -0.4       0 (80 false only)      none
snapoff  SS      +8.1       +37.1  +22.0       +8.5       0 (80 false only)      none
snapoff  FF      +292.4     +12.6  +151.3      -0.4       0 (80 false only)      none
shift    SS      +315.3     +50.8  +277.7      -19.9      151052 (0 false only)  none
shift    FF      +463.5     +19.8  +440.3      -25.7      151052 (0 false only)  none
=======  ======  =========  =====  ==========  =========  =====================  ===========

In shift, test_mode holds the SE pin of every clock gate at 1, and OpenSTA then passes no clock edge through a
gate, so 151,052 endpoints behind the gates of the partitions, the merger and the splitter have no clock in the
flat shift sessions:

::

  Warning: There are 151052 unconstrained endpoints.

Sign-off times those registers at each level. The flat shift run fails on them until the session holds the
gates' test enables so that the timer passes the clock, which is not done yet. With the gated registers
untimed, the port budgets of shift count from the mean of the ungated ones, which lies earlier, so the shift
port hold misses (-19.9 ps at SS and -25.7 ps at FF, scan_in[78] into the SI pin of
u_spine.top_ckpt_valid[7]) rest on that reference too.

Clock tree
----------

The clock check of the final layout of 17:28, with the derates taken off:

::

  corner SS, clk pin to 84339 flop and SRAM clock pins (ps)
    early   253.8  u_power_seq.state_q[1]$_DFFE_PP_/CLK
    early   404.4  u_part4/u_ckpt.u_bank_a_hi.u_ram/clk
  insertion 513.9 ps at u_merge.gen_buffer[7].gen_entry[2].word_q[5]$_DFF_P_/CLK, skew 260.1 ps
  corner FF
  insertion 330.7 ps at u_lane_finish.count_q[6][7]$_SDFFE_PP0P_/CLK, skew 157.1 ps

==========  ================  ================  ================
Corner      Insertion         Skew              Skew without
                                                state_q[1]
==========  ================  ================  ================
SS          513.9             260.1             109.5
FF          330.7             157.1             71.5
==========  ================  ================  ================

The insertion delay is well inside 640 ps. The skew misses 120 ps through the sequencer's partition clock enable
alone, which the top's tree clocks from the partitions' gate branch about 250 ps early on purpose (Top floorplan,
Clock tree). Without it the skew is set by the SRAMs of partitions 0 and 4, clocked 35 to 45 ps before their
registers, against the merger's registers, the latest of the top. On T07 the figures were 529.2 ps and 282.0 ps
at SS.

SLVT share and utilization
--------------------------

No cell of either final netlist is SLVT (40,745 cells in the partition, 71,684 in the top, 397,644 in the
design), against the limit of 25%.

=================  =============  ===========
Level, stage       With macros    Cells/rows
=================  =============  ===========
sre_part, start    63.4%          54.7%
sre_part, placed   64.9%          56.9%
sre_part, final    65.9%          58.4%
sre_top, placed    73.7%          17.0%
sre_top, final     74.8%          20.8%
=================  =============  ===========

The partition grows from its 63.4% start to 65.9% in the final layout, inside the 70% that the flow reference
gives for the placed partition. The top has no stated limit and is reported only.

Bad inputs
----------

Every demo of ``make own-checks-demos`` failed on its own fault, on the final layout of 17:28:

::

  demo flat_missing: fails as it must (build/checks/demos/missing.def is missing)
  demo flat_period: fails as it must (FAIL  flat-timing/func/SS/setup: setup WNS -208.6 ps between registers)
  demo flat_unconstrained: fails as it must (FAIL  flat-timing/func/SS/unconstrained: 1 unconstrained endpoints ...)
  demo flat_unmatched: fails as it must (FAIL  flat-timing/func/SS/constraints: 2 warnings while reading the
    constraints, first: ["Warning 366: mode.sdc line 35, port 'frz_none' not found."])
  demo clock_weak_tree: fails as it must (FAIL  clock-tree/SS/skew: skew 306.7 ps over 120 ps)
  demo clock_slow_root: fails as it must (FAIL  clock-tree/SS/insertion: insertion 798.5 ps over 640 ps at ...)
  demo vt_slvt: fails as it must (FAIL  vt-share/sre_part: SLVT 82.80% of 40745 cells, over 25%)
  demo vt_missing: fails as it must (vt: FAIL (build/checks/demos/missing.v is missing))
  demo utilization_rows: fails as it must (FAIL  utilization/sre_part/short_rows: 99.6% of the core, over 70%)
  demo clamp_removed: fails as it must (  u_part6/scan_out[0] reaches BUFx4_ASAP7_75t_L scan_out_48_port_buffer/A)

Not run or not checked
----------------------

- The flat session of snapoff at FF on the final layout of 17:28 ended at 19:38 with the figures of func at FF,
  the port hold miss on the same end. The typical corner was not run.
- Shift is not timed behind the clock gates (see Flat timing).
- The skew demo shows the figure move, since the design itself fails the skew limit.
- The flat timing reads its own extraction, whose via resistances may differ from sign-off's, and judges the
  port paths against the flat mean of all registers.
