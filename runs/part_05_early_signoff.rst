Partition run 05: early sign-off of the placed partition
========================================================

``signoff run signoff/sre_part.toml --early build/sre_part/3_place.def`` judges the constraints in both modes
and the taps of the placed partition, with ideal clocks and no parasitics.

The first early run, on the placement of commit d6d26a7, failed the check sdc in both modes, because the
configuration gave no port budgets, drivers or loads:

::

  FAIL  sdc          12 of 20 items passed, 84 s
    fail input_delay/func: rb_rdata[0], rb_rdata[100], rb_rdata[101] and 125 more: no [[timing.port]] gives
         input_ns (the SDC has [0.01, 0.4329] ns as written at SS); ...
    fail driver/func: clk, rb_rdata[0], rb_rdata[100] and 270 more: driven by BUFx2_ASAP7_75t_R, and no
         [[timing.port]] gives its driver

The partition's limits lock no port budgets, so its own configuration now states them with their reasons: 50%
outside for every port, tightened to 65% for the ``rb_`` ports, 60% for the ``sp_`` ports and 70% for rst_n,
with the driver BUFx2_ASAP7_75t_R and 4 fF. The SDC gives the same shares. The run on the placement of run 03
(commit c1c76cc):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 8 s
          note: only taps were judged, by the rows and by the 27578 of 27578 cells that lie on one
  PASS  exceptions   3 of 3 items passed, 135 s
  PASS  constrained  19 of 19 items passed, 135 s
  PASS  sdc          20 of 20 items passed, 136 s
  figures: timed_endpoints=29328 exceptions=4 excepted_endpoints=0
  SIGNOFF PARTIAL sre_part (not signed off)

PARTIAL is the best verdict of an early run. Slack, clocks, parasitics and every layout check after placement
were not run, and the scan chains were judged by the floorplan check only (run 04). The whole run took 2.5
minutes.
