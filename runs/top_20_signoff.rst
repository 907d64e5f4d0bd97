Top run 20: whole sign-off of the layout of run T19
===================================================

``signoff run signoff/sre_top.toml --record -j 12`` on commit 8f4f12d (RTL with the merger's two entry registers,
netlist byte-identical to that of 6b24a9d), on the final top of run T19 (GDS sha256 85af8ffd...), with the
partition's layout, views and sign-off of run 17. Started at 17:28, ended after 2 h 31 min with SIGNOFF FAIL: 27
checks passed, clocks, levels and faults failed.

::

  PASS  lock, size, design, structure, rtl (6 of 6), bench (16 of 16), placement, equiv, crossings, coverage,
        gatesim (24 of 24), grid, macros, mutants, parasitics, electrical (19 of 19), slack (54 of 54), corners,
        power, lvs, ir, routing (3,618 s), drc (6,036 s), exceptions, constrained, sdc, goals
  FAIL  clocks       20 of 24 items passed, 8780 s
          fail port_skew/func/TT/clk: 0.039656 ns (at most 0.0333), u_lane_finish.finish_q[1]$_SDFF_PP0_/CLK at
          0.4151, mean 0.3755; 1 of 1110 port registers over
          fail port_skew/func/FF/clk: 0.043814 ns (at most 0.0333), u_lane_finish.finish_q[1]$_SDFF_PP0_/CLK at
          0.3552, mean 0.3114; 2 of 1110 port registers over
          (the same two in snapoff)
  FAIL  levels       0 of 1 items passed
          fail sre_part: build/signoff/sre_part/report.json says PASS, but changed since: rtl/sre_merge.sv
  ERROR faults       2 of 3 items passed
          error clamp_enable_decoded: the command fails without the fault: make: *** [mk/checks.mk:126:
          clamp-check] Error 1
          note: the project is over 3 GB, so its copies lack 128 built files of over 1 MB

  setup/func/SS  +2.9 ps, mem_rd_data[111] to u_split.gen_beat[1].data_q[111]
  hold/func/FF   +12.6 ps
  drc            no marker beyond the rules that stock blocks break, on 423 of 2112 windows
  power          401.9 mW (each partition at the 47.11 mW of its own run)
  coverage       lines 99.2%, branches 98.6% by the design's own bench alone
  mutants        93.3% by the design's own bench alone; survivors 20 (sre_merge.sv:230) and 29 (sre_merge.sv:509),
                 both listed in the Verification document, section Weaknesses

The drc marker of run T18 is gone, and the rtl check pairs the netlist with the changed RTL. Causes of the three
failures, and what was done:

- Port skew: the lane finish registers of lanes 1 and 2 (count, finish and shift flops of each) stand on the clock
  taps north_1 and north_2, whose first tree stage drives a long wire (83 to 88 ps at FF in the flow's reading
  against 29 ps on north_0), so that they are clocked 30 to 40 ps after the other port registers. The chains of
  delay buffers ahead of those taps were sized at placement. The ECO now takes two buffers out ahead of north_1
  and one ahead of north_2 (run T21).
- Levels: the partition's report lists every RTL file among its inputs, since the top's bench is compiled with
  them, so the RTL change of 8f4f12d made run 17 stale for the top. The partition was signed off again on the same
  layout (run 18).
- Faults: the project had grown over 3 GB, so the sign-off's copies of it leave out built files over 1 MB that the
  run does not read, and the clamp fault's check found no partition netlist in the copy without the fault. The
  fault now names build/sre_part/final.v under needs, and the release faults of both levels name their
  placements and final databases (86aacba). The two faults that ran (clamp bypass, sequence without reset) were
  caught.

runs/signoff.csv holds this run's figures of the top, which the sign-off writes with --record whatever the
verdict.
