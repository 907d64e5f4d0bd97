Partition run 14: hold at both corners, final stage and first whole sign-off
============================================================================

Run 13 left five lane input registers 9.0 ps short of hold at the fast corner and three SRAM clocks outside
their window of 30 to 50 ps ahead of the registers. Both came from the order of the repairs. The stage 4_hold
repaired hold with the FF Liberty alone, and the setup repair on the global routes that followed undid part of
it at the lane inputs, whose budget keeps only 10 ps outside. The SRAM clocks were hung before any repair,
and the repairs then resized flops and tree buffers around them.

Hold is now repaired with the slow and the fast corner loaded in one session (``define_corners ss ff``), in
4_hold and again at the end of the global route stage, after its setup repair. That stage also fits each SRAM
clock once more on route estimates: a pin outside 35 to 45 ps is tried on the 16 nearest tree nets with four
buffer sizes, with the routes of the edited nets redone before each reading. A final stage fills the rows,
writes ``final.odb``, ``final.def`` and ``final.v``, and KLayout merges ``final.gds``. The views for the top
now come from ``final.odb`` with extracted parasitics.

First sign-off
--------------

The whole sign-off ran on the layout of RTL e191afe with a hold margin of 10 ps (43 min 45 s on 8 CPUs, at most
8.6 GB in the sign-off process itself). Every check that reads the layout passed: DRC with no judged marker,
LVS, routing with no router violation, placement, macros, grid, parasitics, corners, clocks and slack at all
three corners. The checks that failed did so only because their pending rows were still in place. Two real
misses were left:

::

  OPEN  electrical   12 of 13 items passed, 426 s
          fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[1], scan_out[4],
          scan_out[5], scan_out[6], sp_cmd[0] and 5 more
  OPEN  ir           0 of 2 items passed, 2544 s
          fail drop/VDD_SNAP: 0.65614 % (at most 0.4), 4.59 mV at u_ckpt.u_bank_b_hi.u_ram_clock_buffer (50.058, 135.27)
          fail drop/VSS: 0.777 % (at most 0.4), 5.44 mV at u_ckpt.u_bank_a_hi.u_ram_clock_buffer (50.274, 135.54)
  figures: ... power_mw=47.097 period_ns=0.666 setup_slack_ns=0.023965 hold_slack_ns=0.003714 ...

The ten ports reach gates or a flop straight from the pin: four scan outputs whose last flop also feeds the
logic, and sp_cmd[2:0], sp_cmd_valid, sp_in_valid and sp_out_credit, which are decoded before their flops. The
global route stage now gives each of them a BUFx4 of its own next to the pin, kept from repair.

Sign-off's hold at FF was 3.7 ps, against 10.0 ps in the flow's own extracted timing. The worst path is a spine
input (sp_in_data[18] into u_fifo.in_data_q[18]), whose capture flop is clocked 15 ps after the register that
the port budget counts from. The hold margin was raised to 16 ps, to cover that difference and the 4 to 6 ps
that flat timing at the top loses.

The static drop is worst at the SRAM clock buffers, which stand together near x = 50 um, y = 135 um, between
the two checkpoint banks. Their grid feeds the M1 and M2 rails through the M5 straps every 5.4 um. The flow
does not change the grid, so the drop stays a pending row.

Second run
----------

The RTL then changed (cb756fe: sp_out_data now resets), and the flow ran again with the port buffers, the
16 ps margin, a second SRAM clock fit after the hold repair and the buffer tried at the tree net's load and
halfway to the pin.

Nine ports got a buffer this time (sp_cmd[0] needed none after repair). The flow's own figures on extracted
parasitics were +19.3 ps setup at SS and +13.3 ps and +8.4 ps of hold at SS and FF. The detailed route took
7.6 ps of FF hold from the 16.0 ps that the global route stage left, against 0.1 ps in the first run. All
six SRAM clocks stayed inside their window after extraction. The second sign-off run, with ``--record``, read:

::

  PASS  electrical   13 of 13 items passed, 1016 s
  PASS  slack        36 of 36 items passed, 1020 s
  PASS  drc          3 of 3 items passed, 1355 s
  OPEN  ir           0 of 2 items passed, 1958 s
          fail drop/VDD_SNAP: 0.63 % (at most 0.4), 4.41 mV at clkbuf_2_1_0_clk (50.22, 129.87)
          fail drop/VSS: 0.62071 % (at most 0.4), 4.34 mV at clkbuf_2_1_0_clk (50.22, 129.6)
  figures: ... power_mw=47.11 period_ns=0.666 setup_slack_ns=0.025547 hold_slack_ns=0.000137 ...
  SIGNOFF OPEN sre_part (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

The run took 32 min 51 s. Its largest single process held 8.7 GB, and all its processes together at most
29 GB. The verdict is OPEN: every check passed but the static drop, which has its pending row. The drop is
still worst among the SRAM clock buffers, which now stand at a tree buffer near x = 50 um, y = 130 um.

Hold at FF came out at +0.1 ps, from scan_in[7] to the first flop of its chain, and the five worst hold paths
are all at input ports (scan_in and sp_in_data, 10 ps outside). The flow's own extraction read +8.4 ps as the worst
FF hold, so the margin of 16 ps did not carry through the route and the sign-off's extraction. Setup was +25.5 ps at
SS, +80.2 ps at TT and +98.9 ps at FF. The run wrote the partition's row of ``runs/signoff.csv``.

Not done: a hold repair on extracted parasitics after the detailed route, a denser grid for the drop, and the
flat timing of the top with these views.

==================================  ==============  ==============  ==============
Figure                              Run 13          Run 14, first   Run 14, second
==================================  ==============  ==============  ==============
RTL                                 e191afe         e191afe         cb756fe
setup SS, flow (ps)                 +8.4 (1)        +18.7           +19.3
hold SS, flow (ps)                  +11.3 (1)       +18.6           +13.3
hold FF, flow (ps)                  -9.0 (2)        +10.0           +8.4
setup, sign-off (ps)                not run         +24.0           +25.5
hold, sign-off (ps)                 not run         +3.7 (FF)       +0.1 (FF)
SRAM clocks ahead (ps)              25.2 to 63.8    33.8 to 45.5    31.4 to 42.0
register clock latency (ps)         197.8 to 220.5  183.4 to 199.4  185.0 to 202.5
router violations                   0               0               0
==================================  ==============  ==============  ==============

(1) On global-route parasitics. (2) On placement estimates. Every other flow figure uses extracted
parasitics after the detailed route.
