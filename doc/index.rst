Documents
=========

=============================================  ==================================================================
Document                                       Contents
=============================================  ==================================================================
`Interface <interface.rst>`_                   ports, registers, stream format and error handling of both levels
`Plan <plan.rst>`_                             data path, throughput, budgets, floorplan, clocking, power, sizes
`Design review <design_review.rst>`_           findings on the plan, their fixes and the tests that cover them
`Integration <integration.rst>`_               hand-off views, port budgets, resets and software sequences
`Partition <partition.rst>`_                   structure, bank schedule, FIFO, credits and budgets of sre_part
`Coder <coder.rst>`_                           encoder, packer, CRC, unpacker and decoder
`Top <top.rst>`_                               spine, merger, splitter, registers, crossings, sequencer, arbiter
`Verification <verification.rst>`_             reference model, testbench runs and what they cover
`Unit tests <unit_tests.rst>`_                 packer and unpacker unit tests
`Gate-level tests <gate_tests.rst>`_           scan shift and four-state simulations of the netlists
`Flow checks <flow_checks.rst>`_               the gate on each level's routed reports and logs in CI
`Own checks <own_checks.rst>`_                 flat timing, clock tree, SLVT share, utilization and clamps
`Equivalence <equivalence.rst>`_               equivalence of the netlists with the RTL
`Partition flow <flow.rst>`_                   flow library, partition floorplan, grid, scan and placement
`Top floorplan <floorplan_top.rst>`_           top floorplan, bump map, grid and drop estimate
=============================================  ==================================================================
