Run S04: flow gate with the figures of the pending rows
========================================================

The flow gate had waived every negative slack of a level once signoff/pending held a row LEVEL:slack, whatever
the row said. The gate of e125b56 reads the figures of the row instead (setup, hold and TNS, see Flow checks,
Slack and pending) and waives a miss only down to the row's figure of its kind. Its figures report of the
partition's final stage of 15:36, the layout that run 16 signed off, was written from the saved database at
10:28 on CPUs 12 to 14. ``make flow-check-demos`` made the bad inputs from that stage at 10:29, and the gate read
the stage itself at 10:45.

::

  # sre_part:slack           no negative slack in final.rpt
  # sre_part:drc             no router violation (6_eco_drc.rpt and 6_eco.log)
  flow-check sre_part: 0 findings, pass

Each of the fourteen bad inputs failed on its class, and the copy within its row passed:

=================  =========================================  ===================================
Demo               Fault                                      Gate
=================  =========================================  ===================================
setup_slack        wns_ps -5.0, empty pending list            slack, not listed
slack_over_row     wns_ps -20.0, row ``setup -5.0 ps``        slack, below the -5 ps of the row
slack_row_unread   wns_ps -20.0, row without a figure         report, the row gives no figure
slack_within_row   wns_ps -20.0, row ``setup -25.0 ps``       pass
=================  =========================================  ===================================

::

  demo slack_over_row: fails as it must (sre_part:slack           wns_ps -20 (final.rpt), below the -5 ps that build/scan/flow/demos/slack_over_row/pending lists for setup)
  demo slack_within_row: passes as it must (# sre_part:slack           wns_ps -20 (final.rpt), within the figures of build/scan/flow/demos/slack_within_row/pending (setup -25 ps))

The bad inputs edit wns_ps alone, so their tns_ps stays 0.0. A real layout at -20 ps also has a negative TNS,
which its row must then list as well. The top's stages were not read by this run.
