Run S03: flow gate on the routed partition and top
==================================================

The flow gate of 951a0da (mk/flowcheck.mk, scripts/check_flow.py) was run at 15:25 on the last routed stage of
each level: the partition's final stage of 14:20 (RTL of cb756fe) and the top's 6_route stage of 14:11 (RTL of
23016e1). The figures that the stage reports lack were written from the saved databases by
scripts/flow_checks_stage.tcl, with two threads, since no flow stage calls scripts/report_flow_checks.tcl yet.
The partition was run again at 15:39 on its final stage of 15:36, which the flow made through a new 6_eco stage.

Partition
---------

::

  # sre_part:slack           no negative slack in final.rpt
  # sre_part:unconstrained   0 untimed endpoints, of which 0 behind false paths from input ports and 0 unused inputs
  # sre_part:unrouted        41348 signal nets routed
  # sre_part:supplies        VDD_SNAP, VSS joined, every supply pin on a net
  # sre_part:macros          6 macros placed legally
  # sre_part:drc             no router violation (6_route_drc.rpt and 6_route.log)
  # sre_part:unmatched       every constraint matches, in 6_route.log, 7_final.log
  flow-check sre_part: 0 findings, pass

The six SRAMs are FIRM, which the floorplan's place_macro_fixed sets, inside the core and apart.

On the final stage of 15:36 the last detailed route is that of 6_eco, so the run read 6_eco_drc.rpt and
logs/6_eco.log (FLOW_CHECK_PART_ROUTE=6_eco) and scanned logs/6_route.log as well. It found nothing either: 41,491
signal nets routed, no router violation, setup slack +9.5 ps and hold slack +10.9 ps.

Top
---

Long lines are wrapped here.

::

  # sre_top:slack            wns_ps -48.3 (6_route.rpt), tns_ps -197.3 (6_route.rpt), hold_wns_ps -9.3
                             (6_route_fast.rpt), listed in signoff/pending
  sre_top:unconstrained    14769 untimed endpoints reached from scan_en, which has no input delay, first
                           u_apb_regs.irq_en_q$_SDFFE_PP0P_/SE (6_route_checks.rpt)
  # sre_top:unrouted         74737 signal nets routed
  # sre_top:supplies         VDD, VDD_SNAP, VSS joined, every supply pin on a net
  # sre_top:macros           8 macros placed legally
  # sre_top:drc              no router violation (6_route_drc.rpt and 6_route.log)
  # sre_top:unmatched        every constraint matches, in 6_route.log, 6_route_fast.log
  flow-check sre_top: 1 findings, FAIL

check_setup lists 14,857 untimed endpoints at the top. The flow reads the functional constraints with test mode
free, so that it also times and buffers the shift paths, but the top's constraints give scan_en no input delay,
unlike the partition's, which give it half the period. The SE pins of 14,761 flops of the top and the
scan_en pins of the eight partitions are therefore not timed in the flow. 80 further endpoints (the scan_in
pins of the partitions and the first flop of each of the 16 top chains) are behind the false path from scan_in,
and 8 are unused inputs (apb_pwdata 31:24), so neither counts.

=====================  ==============  ==============  =============
Figure                 sre_part 14:20  sre_part 15:36  sre_top 14:11
=====================  ==============  ==============  =============
untimed endpoints      0               0               14,857
behind false paths     0               0               80
unused inputs          0               0               8
open endpoints         0               0               14,769
routed signal nets     41,348          41,491          74,737
unrouted nets          0               0               0
open supply pins       0               0               0
macros (faults)        6 (0)           6 (0)           8 (0)
router violations      0               0               0
findings               0               0               1
time of the figures    4 s             5 s             13 s
time of the gate       1 s             1 s             1 s
=====================  ==============  ==============  =============

Bad inputs
----------

``make flow-check-demos`` made twelve bad inputs from the partition's final stage, and each failed on its class:

::

  demo unconstrained: fails as it must (sre_part:unconstrained   8728 untimed endpoints reached from scan_en,
    which has no input delay, first reset_ckpt$_DFF_P_/SE (final_checks.rpt))
  demo unmatched: fails as it must (sre_part:unmatched       port 'no_such_port' not found. (faults.log))
  demo unrouted: fails as it must (sre_part:unrouted        1 nets without a wire, first _00001_ (final_checks.rpt))
  demo supply: fails as it must (sre_part:supplies        1 supply pins on no net, first _36485_/VDD
    (final_checks.rpt))
  demo macros: fails as it must (sre_part:macros          u_ckpt.u_bank_a_lo.u_ram outside the core
    (final_checks.rpt))
  demo drc: fails as it must (sre_part:drc             1 router violations in 6_route_drc.rpt: 1 Short)
  demo route_unfinished: fails as it must (sre_part:drc             build/scan/flow/demos/route_unfinished/6_route.log
    does not show a finished detailed route)
  demo setup_slack: fails as it must (sre_part:slack           wns_ps -5 (final.rpt), not listed in signoff/pending)
  demo hold_slack: fails as it must (sre_part:slack           hold_wns_ps_ff -2 (final.rpt), not listed in
    signoff/pending)
  demo grid_open: fails as it must (sre_part:supplies        the shapes of VSS are not all joined (final_checks.rpt))
  demo figures_missing: fails as it must (sre_part:report          build/scan/flow/demos/figures_missing/
    final_checks.rpt cannot be read (No such file or directory))
  demo report_garbled: fails as it must (sre_part:report          build/scan/flow/demos/report_garbled/final.rpt
    has no hold_wns_ps)

The moved SRAM also overlaps its neighbour, which the same demo reports on a second line. The DRC report of the
drc demo takes its format from a report of the router's own rule check on a copy of the partition with one M2
box laid across other nets, which gave six violations (three shorts, two spacing and one off-track). The target
took 28 s.

Not checked
-----------

Opens inside a routed net, antenna and density rules, limit violators and the figures that a pending row gives
for the slack it waives. The partition's figures were written after its flow ran, from its saved database, not
by the flow.
