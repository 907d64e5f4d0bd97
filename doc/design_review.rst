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
     - passes (C06: 103.3 ps at SS and 72.4 ps at FF over every flop and SRAM of the flat final design, limit
       120 ps). Each partition clock gate now has its own enable copy beside it, so no register is clocked early
       (the clock gate change below); before it the sequencer's enable register set 260.0 ps (run C04)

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
       clear, and recovery restarts from the key frame (Restore, Checkpoint and frame kinds). The top sends
       ABORT to every partition that has not ended its restore, and ABORT never starts a command (Partition
       ports).
     - ``+test=errors``, ``sre_part_tb +test=abort``
     - passes (532a71b); an error found at the end of a stream had left one partition's flag set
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

Findings on the clock gate change
---------------------------------

The change that gives each partition clock gate its own enable copy and keeps every input port off the gate
enables (the plan, section Clock gates) was read against the requirements by a reader who had no part in it. The
reader worked the power sequence, scan shift and capture, each reset, a memory write port whose ready toggles
every cycle under full back-pressure and the read port's valid patterns through the plan cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 18 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - In capture with test_mode high, a scan load leaves the synchronized reset asserted. If the reset came before
       the test-mode hold, every enable copy would load 0 while the sequencer's bit holds 1, and no partition would
       capture.
     - medium
     - Test mode comes first for the copies as for the state register, and the reset synchronizer is outside the
       chains. The plan now says so.
     - gate-level scan runs of the placed netlists (make gate-tests)
     - passes (S05: the partition clock gate enables, the clamp copies and the state bits held through capture with
       0 moves)
   * - G2
     - The skid entry's gate enable took the issue decision, the end of the top's one-cycle grant loop, at a gate
       clocked 80 to 125 ps early.
     - medium
     - The skid gate opens on the output register's valid and the inverted skid valid alone.
     - sign-off slack of the top
     - passes (T18)
   * - G3
     - The plan did not say that the gates are open in reset, so the skid and beat registers looked unknown after an
       off-on-off sequence without traffic.
     - medium
     - No fault in the design: every gate's enable includes the synchronized reset. The plan now states it.
     - four-state off-on-off and reset runs of the final top
     - passes (S05, xoff-top and xreset-top on the final netlists)
   * - G4
     - The partition gates do not follow the rule of a gate at the middle of its registers, and a copy clocked at
       its gate would be 240 ps early.
     - low
     - The plan names the partition gates as the exception, and the copies hang on the top's balanced tree.
     - flat clock skew of the final design
     - passes (C06: 103.3 ps at SS, 72.4 ps at FF)
   * - G5
     - scan_en reaches every gate's test enable, and nothing required it low in functional operation, so a
       partition could be clocked in OFF.
     - low
     - The interface requires scan_en low whenever test_mode is low, and the func and snapoff constraints hold it.
     - constraints of func and snapoff (case analysis)
     - by rule
   * - G6
     - The copy's path from the sequencer's next-state logic to the gates of column 0 is about 400 um in one cycle.
     - low
     - Budgeted in the plan and closed by the layout. Pipelining would open the partition clock a cycle after the
       state.
     - sign-off slack of the top
     - passes (T18)
   * - G7
     - The interface gave the state code's bit order as listed, so a check could take bit 1 from the wrong end.
     - low
     - The interface names pwr_snap_en as bit 4 and the tag as bit 0.
     - gate-level probes of the state bits
     - passes (S05)
   * - G8
     - The plan's test table gave 6 partition chains and 292 inner pins, the interface 8 chains. The list of flops
       outside the chains left out the new copies.
     - low
     - The plan gives 8 chains, 274 sp\_ ports and 294 inner pins, and lists the copies outside the chains.
     - scan shift through every chain
     - passes (S05: 8 partition chains, 80 top chains)
   * - G9
     - In place, a partition's reset rises only at the edge that closes its gate or while there is no traffic, so
       the test of that reset alone in mid-traffic cannot happen in the top's testbench without a force.
     - low
     - A partition bench at the partition's own ports asserts rst_n alone for 8 cycles in mid-restore and then
       restores again.
     - sre_part_tb ``+test=reset``
     - passes (run 17, as an extra bench of coverage and mutants)

A second reading of the memory port's output buffer of two entries, which replaced the output register and skid
entry while the layout was closed, worked ready toggling every cycle, long stalls, one beat a cycle, rst_n in
mid-stream, the last beat of a snapshot and scan through the plan and the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 18 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G10
     - The splitter's beat gates read as gated on the registered ready and write pointer alone, so after reset
       without a restore its 512 beat flops would stay unknown.
     - medium
     - No fault in the design: the reset opens every gate of the top. The plan now says so for these gates too.
     - four-state off-on-off and reset runs of the final top
     - passes (S05)
   * - G11
     - In the first cycle of the synchronized reset, mem_rd_ready and mem_wr_valid still show their flops' old
       values, so a beat can transfer in the cycle whose edge resets the logic behind the port, and is dropped.
     - low
     - Not fixed. The port flops would need the reset a cycle ahead of the logic behind them (a third
       synchronizer stage for the logic), which changes every reset path of the top.
     - none
     - open
   * - G12
     - The engine sees each transfer one edge late, and the plan did not say how the snapshot's cycle count is
       ended.
     - low
     - The plan states that the count is taken back by one at the last transfer, as the merger does.
     - ``+test=backpressure +seed=3``, whose SNAP_CYCLES check compares the register with the bench's own count
     - passes (benches of runs 17 and T18)
