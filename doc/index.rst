Documents
=========

====================================  ==========================================================================
Document                              Contents
====================================  ==========================================================================
`Interface <interface.rst>`_          ports, registers, stream format and error handling of sre_top and sre_part
`Plan <plan.rst>`_                    data path, throughput, budgets, floorplan, clocking, power, test, sizes
`Design review <design_review.rst>`_  findings on the plan, with their fixes and the tests that cover them
`Integration <integration.rst>`_      hand-off views, port budgets, resets and the software sequences
====================================  ==========================================================================
