Run C06: the own checks on the layouts of runs T17 and 17
=========================================================

The project's own checks ran on the final top of run T17 (flow of d7f8c36, RTL 6b24a9d, GDS sha256 45f08a91...)
and the partition's final layout of run 17 (GDS 5978cc0e...), in the build that the sign-off runs of both levels
read: ``make -j 2 CHECKS_CPUS=4-9 CHECKS_THREADS=3 flat-timing-top clock-tree-check``, then ``make vt-share
utilization clamp-check``, from 12:08 to 12:55, with signoff/own_pending empty. The flat sessions took 12 to 14
minutes each, two at a time, beside the partition's sign-off and the top's slack check. Every check passed.

Flat timing
-----------

==========  ======  =======  ======  ==========  =========  ==========  =============
Mode        Corner  Setup    Hold    Port setup  Port hold  Unclocked   Unconstrained
==========  ======  =======  ======  ==========  =========  ==========  =============
func        SS      +14.1    +37.0   +23.2       +12.1      0           0
func        FF      +298.6   +12.9   +153.1      +4.3       0           0
snapoff     SS      +14.1    +37.0   +23.2       +12.1      0           0
snapoff     FF      +298.6   +12.9   +153.1      +4.3       0           0
shift       SS      +354.0   +37.0   +270.9      +32.2      0           0
shift       FF      +485.2   +12.9   +435.1      +12.4      0           0
==========  ======  =======  ======  ==========  =========  ==========  =============

All 84,640 registers have a clock in every session, and in shift the 78 freed SE pins are the only pins left
without a constraint, counted apart. The worst ends:

::

  max_delay/setup group clk (func SS)
  u_merge.gen_buffer[3].next_mirror_q[91]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1066.3 1052.1   14.2 (MET)
  min_delay/hold group input_ports (func FF)
  u_split.to_receive_q[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  333.1  337.5    4.3 (MET)
  min_delay/hold group clk (func FF)
  u_part1/u_fifo.in_data_q[29]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  281.0  293.9   12.9 (MET)

The flat port hold that stood at -4.0 ps at FF (mem_rd_data[85] into u_split.gen_beat[0].data_q[85], run C04) is
met: the top's ECO repairs mem_rd_data to 10 ps more hold than the other ends, and the worst port end is now
mem_rd_valid into the splitter's receive count at +4.3 ps.

Clock tree
----------

::

  insertion 517.8 ps at u_merge.gen_buffer[0].gen_entry[4].word_q[120]$_DFF_P_/CLK, skew 103.3 ps
    (earliest 414.5 ps at u_part0/u_ckpt.u_bank_a_hi.u_ram/clk)                                     (SS)
  insertion 341.5 ps at u_lane_finish.count_q[1][9]$_SDFFE_PP0P_/CLK, skew 72.4 ps
    (earliest 269.1 ps at u_part0/u_fifo.u_ram_lo.u_ram/clk)                                         (FF)
  clock-tree: PASS

No register is clocked early any more. The skew over every flop and SRAM clock pin of the flat design is set by
the SRAMs, which are clocked 30 to 50 ps before their partition's registers on purpose, against the latest of the
merger's entry registers.

=============================  =========  =============  =============
Figure                         Limit      C04 (T15, 16)  C06 (T17, 17)
=============================  =========  =============  =============
flat setup, SS (ps)            0          +8.7           +14.1
flat hold, FF (ps)             0          +12.6          +12.9
flat port hold, FF (ps)        0          -4.0           +4.3
shift, unconstrained ends      0          151,052        0
insertion, SS, FF (ps)         640        513.8, 330.7   517.8, 341.5
skew, SS, FF (ps)              120        260.0, 157.2   103.3, 72.4
SLVT share                     25%        0%             0%
partition utilization          70%        63.4%, 65.9%   63.5%, 66.1%
unclamped SNAP outputs         0          0              0
=============================  =========  =============  =============

The clamp check found 306 clamps on the 306 outputs of each partition, and none unclamped. Utilization is that of
the partition's floorplan and final stage. Not run in this record: the checks' bad inputs, which ran on the
older layouts (runs C01 to C05) and read no figure of a layout.

Gate-level runs (S06)
---------------------

``make gate-tests`` on the placed netlists of the same layouts, and ``make reset-gate-final`` on their final
netlists, with the simulator's four-state models:

::

  scan-part: 8 passed, 0 failed                 (8,727 of 8,727 scan flops on 8 chains)
  scan-top: 80 passed, 0 failed                 (14,686 of 14,686 scan flops on 80 chains)
  held in test: sequencer state bits 4:1, 0 moves, pass
  held in test: clamp enable copies, 0 moves, pass
  held in test: partition clock gate enables, 0 moves, pass
  xoff-top: 0 unknown flop samples, 0 unknown output samples, sequence completed   (placed and final)
  xreset-top: 0 unknown samples after reset, sequence completed                    (placed and final)

The partition clock gate enables are now the eight copies (part_clken_q), which the gate-level run reads at each
gate's ENA pin.

Run C07: the same checks on the final top after its last ECO
------------------------------------------------------------

The top's last ECO (flow of 4a077e0, GDS sha256 f6c87ba1...) added the port buffer of mem_wr_ready and made the
port buffers beside their gates BUFx8 cells (runs, top 17). The same checks ran again on that layout from 14:10 to
15:25, beside the top's whole sign-off T18, and every one passed:

::

  func     SS          14.0      37.0        0.0       23.2       12.2     84640         0             0          80          0         0  pass
  func     FF         298.4      12.9        0.0      153.6        4.8     84640         0             0          80          0         0  pass
  shift    SS         354.0      37.0        0.0      269.9       32.3     84640         0             0           0         78         0  pass
  shift    FF         485.2      12.9        0.0      434.6       12.4     84640         0             0           0         78         0  pass
  insertion 517.9 ps at u_merge.gen_buffer[0].gen_entry[4].word_q[120]$_DFF_P_/CLK, skew 103.3 ps       (SS)
  insertion 341.5 ps at u_lane_finish.count_q[1][9]$_SDFFE_PP0P_/CLK, skew 72.4 ps                     (FF)
  vt-share: PASS   utilization: PASS   clamps: PASS

snapoff gave the func figures. The gate-level runs of S06 read the placed netlists and the final netlists before
this ECO, and were not run again.

Run C08 and S07: the same checks on the final top of run T19
------------------------------------------------------------

The top's ECO of run T19 (flow of 799d72b, GDS sha256 85af8ffd...; the netlist of 8f4f12d is the same) mirrored
one cell and gave 26 cells on ends under 5 ps their LVT twins (runs, top 19). The same checks ran again on that
layout and the partition's of run 17, from 17:31 to 19:04, on three CPUs beside the top's whole sign-off T20
(``make -j 1 CHECKS_CPUS=12-14 CHECKS_THREADS=3 flat-timing-top clock-tree-check``, then ``make vt-share
utilization clamp-check``), and every one passed:

::

  func     SS          15.8      37.0        0.0       23.3       12.5     84640         0             0          80          0         0  pass
  func     FF         298.8      12.9        0.0      152.9        4.4     84640         0             0          80          0         0  pass
  snapoff  SS          15.8      37.0        0.0       23.3       12.5     84640         0             0          80          0         0  pass
  snapoff  FF         298.8      12.9        0.0      152.9        4.4     84640         0             0          80          0         0  pass
  shift    SS         354.0      37.0        0.0      267.3       32.4     84640         0             0           0         78         0  pass
  shift    FF         485.2      12.9        0.0      433.1       12.5     84640         0             0           0         78         0  pass
  insertion 517.8 ps at u_merge.gen_buffer[0].gen_entry[4].word_q[120]$_DFF_P_/CLK, skew 103.3 ps       (SS)
  insertion 341.5 ps at u_lane_finish.count_q[1][9]$_SDFFE_PP0P_/CLK, skew 72.5 ps                     (FF)
  vt-share: PASS (top 25,046 LVT of 75,108 cells, no SLVT)   utilization: PASS   clamps: PASS (306 of 306 each)

S07: ``make reset-gate-final`` on the final netlists of runs T19 and 17 passed (xreset-top: 0 unknown samples
after reset, sequence completed; xoff-top: 0 unknown flop and output samples, sequence completed). ``make
gate-tests`` reads the placed netlists, which run T19 left as run T17 had them (its stages up to the route repeat
T17's figures and the netlist is the same), and was not run again.

Run C09: the same checks on the final top of run T21
----------------------------------------------------

The ECO of run T21 (flow of 1937091, GDS sha256 666c7157...) took three delay buffers out ahead of the clock taps
of lanes 1 and 2 (runs, top 21). The same checks ran on that layout and the partition's of run 17, from 21:37 to
23:20, on three CPUs beside the top's whole sign-off T21 and the ECO trials (the same commands as C08), and every
one passed:

::

  func     SS          15.8      37.0        0.0       20.0       12.6     84640         0             0          80          0         0  pass
  func     FF         298.4      12.9        0.0      153.2        4.5     84640         0             0          80          0         0  pass
  snapoff  SS          15.8      37.0        0.0       20.0       12.6     84640         0             0          80          0         0  pass
  snapoff  FF         298.4      12.9        0.0      153.2        4.5     84640         0             0          80          0         0  pass
  shift    SS         354.0      37.0        0.0      258.9       32.6     84640         0             0           0         78         0  pass
  shift    FF         485.2      12.9        0.0      428.0       12.3     84640         0             0           0         78         0  pass
  insertion 517.7 ps at u_merge.gen_buffer[0].gen_entry[4].word_q[37]$_DFF_P_/CLK, skew 103.2 ps        (SS)
  insertion 327.9 ps at u_iso6.open_q[1]$_DFF_P_/CLK, skew 58.8 ps                                     (FF)
  vt-share: PASS (top 25,123 LVT of 75,510 cells, no SLVT)   utilization: PASS   clamps: PASS (306 of 306 each)

The skew at FF fell from 72.5 to 58.8 ps, since the lane finish registers were the latest at FF. The flat port
setup at SS is +20.0 ps, where the top's own sign-off reads -4.4 ps on mem_rd_data into the beat registers (run
T21): the flat timing counts the port budgets from its own mean arrival over both levels, and the level's
sign-off from the top's. S08: ``make reset-gate-final`` passed on the final netlist of run T21 (xreset-top and
xoff-top).
