Partition run 16: sign-off with the encoder's count copies on random runs
=========================================================================

Run 15 left one check failing on the layout that it built: rtl, which could not pair the four equal copies of
bit 3 of u_encoder.coded_low_count with the RTL's registers, so that 1,944 registers fed by them read as
different. The layout, GDS and views of run 15 are kept unchanged (final.gds sha256
834c37e1c8fdb589d63b16f28a3b55e460fd3c90a5236381a18b4266eabfaa6e), and only the sign-off configuration
changed.

Cause
-----

The same rtl check, with ``--only rtl -D layout=STAGE``, on the stages of run 15:

==============  ========  ===========================================================================
Layout          Result    Registers
==============  ========  ===========================================================================
3_place.def     pass      8,764 of 8,806 proved, the rest on random runs with no difference
4_cts.def       fail      the four bit-3 copies unpaired on both sides
5_grt.def       fail      the same
6_route.def     fail      the same
final.def       fail      1,944 of 8,805 differ (run 15)
==============  ========  ===========================================================================

The four registers keep their names, cells and pin nets at every stage (u_encoder.coded_low_count[0][3] is an
SDFHx1 with D on _30002_ and QN on _05724_ from placement to final), and their fan-in reaches the same 64
registers. What changes at the clock tree stage is the logic in between: its setup repair rebuilt logic and
left 483 remap cells, among them remap5386, which puts a NAND2 where an inverter and an AND2 stood before
u_encoder.coded_low_count[0][3]/D. That rebuild is equal to what it replaced, but the check then matched none
of the four copies. Its note advises, for registers that the implementation recoded, to keep their names or to
list them under ``[[retimed]]``, and the names are already kept.

Fix
---

The configuration lists the RTL's ``u_encoder.coded_low_count`` under ``[[retimed]]``, with that reason. What
the four copies feed is then judged by the check's random runs rather than by proof. Two proofs cover the
same logic: sign-off's equiv proves the final netlist equal to the synthesized one (6 of 6 items, in runs 15
and 16), and the equivalence run of the routed netlist before fill against the RTL passed:

::

  make lec-part LEC_PART_WORK=build/flowpart/lec       (LEC_PART_STAGE = 6_eco)
  verdict equivalent, exit 0, 17 s, scan_en held at 0, 1,937 tap cells dropped

``--only rtl`` with the entry then passed:

::

  PASS  rtl          7 of 7 items passed, 714 s
          note: not a full proof: 2010 of 27164 compare points rest on 20000 random cycles
  registers: 6795 of 8805 registers' next states proved equal to the RTL
  random: 0 differences from the RTL in 64 random runs of 20000 cycles

Sign-off
--------

The whole run, recorded, took 1 h 52 min 54 s on 2 CPUs beside another level's sign-off, with at most 8.7 GB
in its own process:

::

  PASS  rtl          7 of 7 items passed, 6438 s
  PASS  ir           2 of 2 items passed, 5170 s
  PASS  slack        36 of 36 items passed, 2617 s
  PASS  drc          3 of 3 items passed, 6259 s
  PASS  gatesim      24 of 24 items passed, 6394 s
  PASS  mutants      2 of 2 items passed, 6759 s
  figures: ... power_mw=47.063 period_ns=0.666 setup_slack_ns=0.010052 hold_slack_ns=0.010305 ...
  SIGNOFF PASS sre_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals run 15's: static drop 0.27% on VDD_SNAP and 0.17% on VSS, setup +10.1 ps at SS and hold
+10.3 ps at FF, 47.06 mW. The run rewrote the partition's row of ``runs/signoff.csv`` with the same values, and
the partition has no pending row. The mutant run left three survivors, as it names them (rtl/sre_encoder.sv:132,
rtl/sre_fifo.sv:59 and 140), within its bar.

==================================  ==============  ==============
Check                               Run 15          Run 16
==================================  ==============  ==============
rtl                                 fail            pass
compare points on random runs       none            2,010 of 27,164
every other check                   pass            pass
verdict                             FAIL            PASS
==================================  ==============  ==============

Not done: the top's flat timing with these views. The rtl check's proof no longer covers what the four copies
feed, which the random runs and the two equivalence proofs stand for.
