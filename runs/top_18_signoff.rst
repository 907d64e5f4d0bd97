Top run 18: whole sign-off of the layout of run T17
===================================================

``signoff run signoff/sre_top.toml --record -j 12`` on commit 4a077e0, the final top of run T17 after its last
ECO (GDS sha256 f6c87ba1...), with the partition's layout, views and sign-off of run 17. The run started at 14:07.
Two earlier starts on this layout family were stopped: the first (12:42) on a failed electrical check (mem_wr_ready
met an AND2 without a port buffer, and one slew of 0.326 ns against 0.32 ns), the second (13:11) because that ECO's
detailed route had left 3 router violations (runs, top 17).

Every check in the table below passed, and drc failed on one marker. The rtl check is not in the table: its
result was not read before the folder was emptied, and on this RTL it cannot have passed, since the next start on
the same RTL and sign-off ended it in ERROR (a memory with two write clocks in the merger's output buffer; runs,
top 19):

::

  PASS  bench        16 of 16 items passed     PASS  coverage     3 of 3 (lines 99.2%, branches 98.6%)
  PASS  gatesim      24 of 24 items passed     PASS  mutants      3 of 3 items passed
  PASS  power        4 of 4 items passed       PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed     PASS  corners      14 of 14 items passed
  PASS  lvs          7 of 7 items passed       PASS  ir           3 of 3 items passed
  PASS  routing      6 of 6 items passed, 3355 s
  FAIL  drc          3 of 4 items passed, 6142 s
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular
          to the M1 length' at (259.10, 223.43) in sre_top; stock blocks have none
          note: the deck ran on 423 of the die's 2112 windows; --seed draws others
          note: 708057 markers lie in 18 rules that stock blocks break too, and are not judged

  setup/func/SS  +1.6 ps, mem_rd_data[124] to u_split.gen_beat[1].data_q[124]
  hold/func/FF   +12.6 ps, mem_rd_valid to u_split.to_receive_q[2]
  drop           1.64% VDD_SNAP, 0.94% VDD, 0.98% VSS

The marker is 18 nm square (259.092 to 259.110, 223.416 to 223.434 um), inside the row of _066368_, an
OR2x4_ASAP7_75t_L placed at (259.038, 223.29) flipped, 0.05 to 0.07 um from its origin, with no decap cell nearer
than the row's other logic cells. It is where a routed M1 shape meets a V0 of the cell, so it is taken to be the
router's access to one of that cell's pins; the pin and net were not identified, and the layout was not changed.
T16 passed the same rule on the layout of run T15.

The rest of the run (the constraint audits, sdc, constrained, exceptions, clocks, faults, levels and goals) was
still running when this record was written, and its verdict can only be SIGNOFF FAIL. The top is therefore not
signed off on the layout of run T17. The next step is to route that pin again in the ECO, check the layout with
``signoff run signoff/sre_top.toml --only drc`` and then run the whole sign-off again.

==========================  ==================  ==================
Figure                      T16 (layout T15)    T18 (layout T17)
==========================  ==================  ==================
setup, SS (ps)              +1.6                +1.6
hold, FF (ps)               +6.1                +12.6
drop VDD_SNAP, VDD, VSS     1.64, 0.83, 0.98%   1.64, 0.94, 0.98%
drc, rules beyond stock     none                V0.M1.AUX.3, one
==========================  ==================  ==================
