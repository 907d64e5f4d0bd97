Equivalence
===========

The last netlist of each level's flow is proven equal to that level's RTL by a formal equivalence check. The
partition is proven once, because the eight partition instances share one netlist. The top is proven with every
partition left as a black box, so its proof covers the top's own logic and its connections to the partition
pins. The tool and its settings are listed in ``tools/README.rst``.

Levels
------

========  =====================================  ============================  ===================  ==========
Level     Reference                              Netlist                       Black boxes          Clocks
========  =====================================  ============================  ===================  ==========
sre_part  files of ``designs/sre_part.json``     ``build/sre_part/6_route.v``  6 fakeram_256x64     clk
sre_top   files of ``designs/sre_top.json``,     ``build/sre_top/3_place.v``   8 sre_part           clk, pclk
          with sre_part as a black box
========  =====================================  ============================  ===================  ==========

The reference is written from the RTL without optimization. The netlist is that of the last stage of the
level's flow, after the scan flops are swapped in, the chains are stitched and the repair has resized and
buffered cells. ``LEC_PART_STAGE`` and ``LEC_TOP_STAGE`` name that stage and must follow the flow as it grows.
Both levels are run with ``make lec-part`` and ``make lec-top``, which redo the flow up to that stage first
when it is older than its inputs. A check passes only when the proof is complete. A difference, a proof left
open, a time-out or a file that cannot be read fails the target.

What is compared
----------------

Every output port and every input pin of a black box is compared, in every cycle after power-up. Registers are
not paired by name, so a register that synthesis has copied, merged or moved still passes when the outputs
agree. Every state in which the netlist can power up must act as some power-up state of the RTL, so no reset
sequence is assumed.

Held constant
-------------

scan_en is held low at both levels, so every scan flop takes its functional input. test_mode is not held, and
its logic (the power sequencer's test path in sre_top) is compared like any other input.

Not compared
------------

- The scan outputs (scan_out) are removed from the reference and from a copy of the netlist, and scan_en is
  never high. Chain order, chain length and the shift itself are left to the scan checks of the flow.
- The black boxes are compared only at their pins. The SRAM contents are not modelled, and at the top the
  partition's function rests on the partition's own proof.
- Values that the RTL leaves unknown may take any value in the netlist. These are reads past the end of an
  array (u_ckpt.ck_word past entry 5 of the stream buffer, u_unpacker.read_span, read_carry and read_next
  past token 47, u_merge.gen_buffer[0..7].even_ahead in the top) and the result of a case statement where
  no arm matches. The list is written to ``findings.txt`` next to each reference, and a new entry there must
  be read before a pass is trusted.
- At the top, with two clocks, glitches on clocks and resets are not looked for, and the clk to pclk crossings
  are not judged. These belong to the sign-off.
- Tap and fill cells have no function and are dropped from the netlist.
- Power intent is not read. The isolation logic of the RTL (sre_iso) is compared as logic, but the rails and
  the SNAP domain are not.

Results
-------

=========  ========  ==============================  ==============  ==========  =========================
Level      RTL       Netlist                         Result          Wall time   Run
=========  ========  ==============================  ==============  ==========  =========================
sre_part   233a381   placed                          equal           14 s        L01
sre_part   233a381   global route                    equal           13 s        L01
sre_part   233a381   detailed route and fill         equal           12 s        L01
sre_part   233a381   placed, one AND2 made an OR2    not equal       73 s        L01
sre_top    0ea08c5   placed                          equal           38 s        L01
sre_top    0ea08c5   detailed route and fill         equal           45 s        L01
=========  ========  ==============================  ==============  ==========  =========================

Run L01 is recorded in ``runs/lec_01_partition.rst``. Each proof ran with 8 threads and a budget of 1,800 s
(``LEC_THREADS``, ``LEC_WALL``).
