Partition run 08: sign-off checks on the placed partition
=========================================================

The checks that need no routing were run on the placed DEF of run 07 (commit 622721f) with
``signoff run signoff/sre_part.toml -D layout=3_place --only CHECKS --out build/signoff/sre_part.flowpart``.

The first runs found two faults:

::

  FAIL  structure    5 of 6 items passed, 36 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  OPEN  grid         6 of 7 items passed, 23 s
          fail pins: 16242 supply pins are on no net of their kind (global_connect ties cells that were added
          late): reset_ckpt$_DFF_P_/VDD, reset_ckpt$_DFF_P_/VSS, reset_ctrl$_DFF_P_/VDD, ...

The supply pins were those of the scan flops, which the swap creates after the grid, and of the buffers that
placement repair adds. The flow now joins the supplies again (``connect_supplies``) after the scan swap and at
the end of placement. test_mode drives nothing inside the partition, which has no clock gate, synchronizer or
sequencer state for test to hold, so it is listed under [[allow]] with that reason.

==============  ==========================  ==========================
Check           First run                   After the fixes
==============  ==========================  ==========================
rtl             PASS, 6 of 6                PASS
structure       FAIL, 5 of 6                PASS, 7 of 7
crossings       PASS, 2 of 2                PASS
placement       PASS                        PASS
macros          PASS                        PASS
grid            FAIL, 6 of 7                PASS
size            PASS (31,802 of 70,000)     PASS
equiv           not run                     PASS, 6 of 6 (34 s)
==============  ==========================  ==========================

rtl and equiv compared with scan_en at 0 and left the scan outputs out, as [[inserted]] says. crossings
searched the functional mode only, since shift only shifts the chains. The pending rows of placement, macros
and grid stay while ``final.def`` is not built, and signoff flags them as unused in these trial runs only.
Routing, parasitics, slack, power, drop, DRC and LVS were not run.
