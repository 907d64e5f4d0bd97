Top run 19: the drc marker and the flow's own final timing, in the ECO stage
===========================================================================

Run T19 is the top's layout after two changes to its ECO stage (flow of 799d72b), on the RTL of 6b24a9d and the
partition's layout, views and sign-off of run 17. A change to the top's settings file redoes every stage from the
floorplan, so the whole top was laid out again: ``make eco-top final-top gds-top`` on CPUs 8 to 11 with four
threads, 10 minutes. Every stage before the ECO repeated run T17's figures exactly (global route -9.2 ps, routed
-4.7 ps at SS), as the flow is deterministic at a fixed thread count.

Changes
-------

- The drc marker of run T18 (V0.M1.AUX.3 at (259.10, 223.43)) lay on the B pin of the OR2x4 _066368_. The routed
  database shows its cause: the router crossed the pin's short horizontal M1 stub with a vertical M1 jumper
  between two V1 landings, laid exactly over the pin's V0, which stood on an M1 track. M1 then encloses that V0 on
  all four sides, where the rule wants the metal no wider than the cut across it. The net (_019079_) was routed so
  in the route stage already, not by the ECO. The ECO now mirrors that cell about its vertical axis in its row
  (``::eco(mirrored_cells)``, the cell's LEF allows it), so that its V0 stands between two tracks, and routes its
  nets again.
- The flow's own final timing of run T17 ended at -1.4 ps at SS (rb_load[17] through a hold buffer in RVT, and two
  buffer pops of the merger into RVT flops). After the repair, each cell on an end still under 5 ps of setup slack
  at SS now takes the LVT twin of its master (``::eco(vt_setup_margin)``), where every pin of the cell keeps the
  hold margin and 8 ps more at FF (``::eco(vt_hold_guard)``). A twin has the same footprint and pins, so such a
  cell keeps its wires. 26 cells changed in one round; the next round found no end under 5 ps.

Figures
-------

==============================  ============  ============
Figure (flow, ps)               T17 final     T19 final
==============================  ============  ============
setup, SS                       -1.4          +1.9
TNS, SS                         -2.4          0
hold, FF                        +12.4         +12.8
router violations               0             0
top cell area (um2)             12,445        12,448
==============================  ============  ============

ECO log: 1,348 port buffers (64 beside their gates), 90 hold buffers taken out on 201 ends, 26 cells to LVT, 7,746
cells new, resized, moved or mirrored, 13,633 nets routed again. The flow gate of the top (``make
flow-check-top``) passes with signoff/pending empty. GDS sha256 85af8ffd...

As a probe while working, not a check of the project, the flow's DRC deck that the sign-off copies into its run
folder was run on a 9 x 8 um clip of the new GDS around the cell: it reported no V0.M1.AUX.3 marker. Clipping
leaves markers of other rules at the clip's edges, so the probe says nothing of other rules; the sign-off's drc
decides.

A whole sign-off started on the memory in the RTL check
-------------------------------------------------------

A whole recorded sign-off of this layout started at 16:45 on 66ee731 and was stopped at 17:09: its rtl check
ended in ERROR after 140 s. Reading the RTL, the check's reader found a memory cell (u_merge.entry_data_q, the
two entries of the merger's output buffer, added at 6b24a9d) that it could not map, because the two elements are
written on two gated clocks (gen_out[0].out_clk and gen_out[1].out_clk), and its fallback reader does not take
SystemVerilog packages. Every check that had reported by then passed (size, design, structure, bench, placement,
equiv, crossings, coverage, gatesim, grid, macros, mutants).

Run T18 ran on the same RTL with the same sign-off, so its rtl check cannot have passed either. Its record said
that every check up to the drc passed; the rtl result was not read before the folder was emptied, and that record
now says so.

The RTL change (8f4f12d) makes the two entries two registers. A first form, one register in each generate block
(u_merge.gen_out[e].entry_data_q), gave a netlist that differs from the old one only in those 512 names, yet the
placement came out otherwise: -30.1 ps at global route (TNS -1,547 ps, the splitter's credit count into its parse
gate), one violation left by the router, and an extraction that stopped on two shorts. That form was not kept.
The kept form gives the registers the escaped names of the array's elements (``\entry_data_q[0]`` and
``\entry_data_q[1]``). Its synthesized netlist is byte-identical to that of 6b24a9d, so the layout rebuilt from it
is run T19's to the byte (GDS 85af8ffd...). The design check of the sign-off passes on it (a run with --only
design,rtl in a scratch copy; its rtl part needed the layout, which that copy lacked).

The whole sign-off of this layout on 8f4f12d is run T20 (runs, top 20).
