Design review
=============

The plan was reviewed before design work, against the requirements, by readers who had no part in writing it.
Each finding was shown with a concrete case worked through the plan step by step, and the plan and the interface
specification were changed as each row states. The status names the commit or run of each result.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 18 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Key frame K holds S1, and delta F2 = S2 XOR S1 leaves the checkpoint at S2. Restoring F2 then gives S1
       instead of S2, restoring K gives S1 XOR S2, and after a power cycle a delta is decoded against an
       undefined checkpoint. The CRC covers the coded words, so it passes in every case.
     - serious
     - A key frame decodes against zero and its flag arrives with its first word. A delta decodes against the
       checkpoint and is refused, loading nothing, while the checkpoint is not valid. A rollback command drives
       the checkpoint back onto the lanes.
     - ``+test=frames``
     - passes (59e7756)
   * - R2
     - With 15 bytes held, an 18-byte token needs byte 32 of a two-word register and overwrites a word not yet
       sent, or with a stall no word is ever sent. In the unpacker the same token spans three words.
     - serious
     - Three-word (48-byte) assembly register and unpacker window, offset modulo 48, and a token accepted while
       the bytes held and the token fit in 48.
     - packer and unpacker unit tests for every held count 0 to 15 and every token length, ``+test=raw``,
       ``+test=backpressure +seed=3``
     - passes (unit tests at b657135; raw and backpressure runs at 59e7756)
   * - R3
     - Partition 0 has 9 nonzero bytes in every word and the others are unchanged (about 11:1). Its 354 words
       cost 708 single-port FIFO accesses, so the snapshot takes about 725 cycles. Two partitions at 12 to 13
       nonzero bytes take 930 to 980.
     - serious
     - Cut-through path from the packer to the spine while the FIFO is empty and the top has credit.
     - ``+test=dense``, held to 600 cycles
     - passes: 546 and 552 cycles (59e7756); 653 and 750 before the FIFO's register queue
   * - R4
     - pwr_snap_good falls at word 200. The clamps hold rb_shift low, the chains stop 200 positions round, the
       open segment counts words that never come, and frz_req stays high until rst_n. A power-off from APB in
       mid-snapshot does the same.
     - serious
     - The lane strip counts each partition's shifts and finishes them with rb_load low. The segment is closed
       with filler and an aborted final header, buffers and credits are emptied, and frz_req is released. A
       power-off waits for idle. The effect of rst_n in mid-snapshot is specified.
     - ``+test=power`` (four-state, each event at word 200)
     - bench passes (59e7756); the off-on-off simulation failed at 0ea08c5 and passes on the placed top of
       23016e1 (gate-level run S02)
   * - R5
     - One flipped bit turns a 1-byte data token into a run of 858 words, or an early zero count ends the frame.
       The chains stay rotated, later words fill the input FIFO and hold mem_rd_ready low, the CRC is never
       reached and frz_req stays high. A truncated stream hangs the same way.
     - serious
     - The frame ends where the frame headers end it. Runs are clamped, surplus bytes dropped, and exactly 512
       shifts are made. A format error or a time-out ends the restore.
     - ``+test=corrupt`` (streams in tests/cases, each followed by a good restore)
     - passes (59e7756)
   * - R6
     - In shift, the pwr_snap_good synchronizer and the APB power-request crossing are scan flops, so shifted
       data moves the sequencer from ON to ISOLATE and OFF, closing the clamps and dropping pwr_snap_en.
     - serious
     - The sequencer's state and counters hold while test_mode is high, they are left out of the chains, and
       test is entered with SNAP on.
     - scan shift simulation with random chain data (not yet written), ``+test=power``
     - passes: no power control moves in the shift simulation of the placed top (gate-level run S01)
   * - R7
     - Asynchronous reset assertion breaks the rule of synchronous resets, and the ASAP7 scan flops have no
       asynchronous reset, so such flops would fall out of the chains.
     - serious
     - Every flop resets synchronously, rst_n and prst_n pass sre_sync, and each reset has a minimum length in
       the interface specification.
     - netlist query for asynchronous-reset flops (make async-reset-query), scan shift simulation,
       ``+test=resets +seed=1`` and ``+seed=2``
     - bench runs pass (59e7756); scan shift passes (S01, S02); the query finds no flop with a clear or
       preset among 8,728 and 14,843 sequential cells of the final netlists (fc4e7e8)
   * - R8
     - The unpacker's next offset needs the mask at the current offset, a 16-bit popcount and the add, about
       830 ps at the slow corner against 666 ps.
     - serious
     - The token length at every byte position of the window is computed a stage ahead, so the loop is a
       select of those lengths and the add.
     - trial synthesis and placed timing of the unpacker loop at the slow corner
     - unpacker meets 606 ps in synthesis; the partition routes with +8.4 ps at SS (run 13)
   * - R9
     - At about 10 mW for each VDD_SNAP bump the top's grid drops 1.8% to 3.3% against a planned 1.6%, while a
       block's own drop is near 0.2%.
     - serious
     - The split is 0.4% in sre_part and 2.0% in sre_top at the workload's power, with wide M8 and M9 under
       every bump and feed points over the whole bump pad.
     - early top-level IR run on the grid alone
     - sre_part signs off at 0.27% on VDD_SNAP and 0.17% on VSS (run 16); at sign-off the top read 2.02% on
       VDD_SNAP with one VDD_SNAP strap under each bump pad (run T10), and 1.64%, 0.83% and 0.98% on VDD_SNAP,
       VDD and VSS with two (whole sign-off run T16, ir passing)
   * - R10
     - With a beat-sized header for every segment, a 4:1 snapshot takes 581 to 595 cycles against 600.
     - minor
     - The stream is a word stream with one-word frame headers, which halves the header cost (about 570
       cycles).
     - figure snap_cycles_4to1 of ``+test=workload``
     - passes: 569 cycles (59e7756)
   * - R11
     - When only the last 128 words change (about 6.2:1), the port ends near 740 cycles. One incompressible
       partition alone needs 578 cycles on its spine bus.
     - minor
     - None, because the requirements fix the port and partition widths. The plan states the throughput
       condition and both limits.
     - ``+test=dense`` (late pattern, cycle count reported as a figure outside the condition)
     - reported: 740 cycles (59e7756)
   * - R12
     - The partition skew, the top skew and a 50 ps early SRAM clock add up to about 100 to 110 ps against
       120 ps.
     - minor
     - The SRAM clock is 30 to 50 ps early, hold buffers take the rest of the SRAM hold, and the offset is
       counted in the skew budget.
     - flat insertion and skew script (make clock-tree-check)
     - open: over every flop and SRAM of the flat final design 260.0 ps at SS, set by the sequencer's clock
       enable register, which the tree clocks about 250 ps early; 109.5 ps without it (runs C01, C04). An
       enable copy for each partition clock gate gives 93.5 ps on the unmerged branch skew-enable-copies,
       whose top still misses setup by 20.8 ps (run T14)

The same reading checked the following and found them sound: the frame sizes (130 words at 4:1, 578
incompressible), the 8-bit segment counts and the 16-bit run count, the even and odd checkpoint banks with an odd
distance across back-to-back frames, the replay of the rotation from the counts, the sequencer's states told apart
by their outputs, three SRAMs in a 130 um column, 63% utilization, the 80 um spine, the sum of 461 x 364 um under
the die, the pin densities, the CRC and packer loops, SRAM setup with the 10% derate, and about 300 ps of top
insertion delay over the 450 um path to a partition.

Findings of the second reading
------------------------------

A second reading of the plan and the requirements found four more cases. Their fixes are in the interface
specification, in the sections named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 18 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A delta restore that times out has updated part of the checkpoint and leaves it valid. A retry of the
       same frame then decodes against the mixed checkpoint and loads wrong state without any error.
     - serious
     - Any restore error clears checkpoint valid in all eight partitions, a rollback is refused while it is
       clear, and recovery restarts from the key frame (Restore, Checkpoint and frame kinds).
     - ``+test=errors``
     - passes (59e7756)
   * - S2
     - After a power-off the regulator's power-good can still read high when the next power-on arrives. The
       sequencer takes it for a new power-good and opens the clamps on a rail that is not up.
     - serious
     - OFF is left only after power-good has been seen low, with a time-out that sets RAMP_ERR. RESET and ON go
       to ISOLATE in any cycle with power-good low (Power control).
     - ``+test=power``
     - passes (59e7756)
   * - S3
     - After a restore error the rest of its stream stays at the memory port, so the next restore starts on
       old beats. A partition that refuses its frame could stop taking words and block the splitter.
     - serious
     - A restore reads exactly RESTORE_BEATS beats, and after an error the remaining beats are accepted and
       discarded (STATUS.DISCARD). A refusing partition still accepts and discards every word of its frame.
       CMD.CANCEL ends a pending discard (Restore, Registers).
     - ``+test=errors``, ``+test=corrupt``
     - passes (59e7756)
   * - S4
     - A snapshot trigger and a pending power-off can both be accepted in one cycle, and the power-off then cuts
       the snapshot.
     - serious
     - One arbiter decides every start and the power-off. A start in the same cycle is accepted and holds off the
       power-off, and every start after the grant is rejected and counted in REJECTED (Start arbitration).
     - ``+test=apb``
     - passes (59e7756)
