Verification
============

The engine is verified at the top level by a self-checking testbench (sre_tb) that drives every port of sre_top
and judges what comes out against a reference model. The model and the bench were written from the Interface
document alone, and neither reads a signal inside the design. The same bench runs in the compiled two-state
simulator (Verilator, ``--binary --timing``) that sign-off uses and in the four-state event simulator.

Reference model
---------------

The package sre_model_pkg holds the model. It is plain SystemVerilog with no DPI, so the bench, the case generator
and the model's own test all call it directly.

========================  ==========================================================================================
Function                  Use
========================  ==========================================================================================
crc32_of_words            CRC-32 of a frame's words, byte 0 of each word first
encode_frame              a partition's 512 words and checkpoint to its frame: tokens, runs, end token, padding,
                          trailer
decode_frame              a frame back to 512 words with a load flag each, applying every frame rule of the Restore
                          error table (FMT, CRC, REFUSED)
snapshot_header,          header words built, and their fields and check value tested
frame_header
segments_even,            segmentations of eight frames, even or random, for restore inputs
segments_random
build_stream              frames and a segmentation laid into a stream with its headers, rotation and filler
parse_stream              a snapshot stream checked (headers, numbers, check fields, flags, rotation, filler, final
                          and aborted) and each partition's frame recovered
split_stream              the restore side: the words each partition receives, the stream errors, and whether the
                          memory ran out of beats before RESTORE_BEATS
reseal_frame,             helpers that corrupt a frame and rewrite its trailer so that only the intended rule fails
token_starts
========================  ==========================================================================================

sre_model_test checks the model itself: CRC-32 of "123456789" (32'hCBF43926) and of two other strings, the frame
sizes of 2, 130, 354 and 578 words, key and delta round trips, a refused delta, each corruption kind, header checks
and stream round trips through both parsers. It prints ``MODEL PASS``.

Testbench
---------

sre_tb instantiates sre_top as dut with these models around it:

=====================  =========================================================================================
Model                  Behaviour
=====================  =========================================================================================
clocks                 clk from +period_ns (0.666 ns by default), pclk at 5 ns
fabric                 1,024 chains of 512 flops, one circular buffer per lane. A shift moves each chain one
                       place toward its tail, the head taking rb_wdata under rb_load or the old tail otherwise
freeze                 frz_ack follows frz_req after 2 cycles, or after 1 to 12 random cycles in the back-pressure
                       and random runs
memory, snapshot side  captures each beat, with mem_wr_ready high every cycle or at random
memory, restore side   offers the beats of a stream in order, with random gaps, a pause of given length, a stall
                       after a given beat, or a short stream. A new stream withdraws any beat still offered
APB master             APB3 transfers with one setup cycle, cut when prst_n falls
regulator              pwr_snap_good follows pwr_snap_en after 20 cycles (rise) or 4 (fall). It can be held low,
                       held high after the enable falls (stale), or never rise
watchdog               ends the run with a failure after a cycle limit set per run
=====================  =========================================================================================

The bench keeps its own copy of each partition's checkpoint and valid flag and of SEQUENCE. Every snapshot is
checked by parse_stream, and each frame must equal encode_frame of the chain state before the snapshot against
that copy, with key flags equal to the inverted valid flags. Every restore is predicted by split_stream and
decode_frame: the error flags in STATUS and ERR_PART, the partitions that shift, the rb_load of each shift and the
chain words afterwards. A rollback must drive the checkpoint of every valid partition and leave the others
untouched.

These checks hold in every cycle of every run, from the end of the first reset:

- rb_shift and rb_load alike in all 16 lanes of a partition, and never high while frz_ack is low
- rb_wdata known whenever a word is loaded
- frz_req never raised while frz_ack is high
- mem_wr_valid held, with mem_wr_data unchanged, until its beat transfers
- no unknown on frz_req, mem_wr_valid, mem_rd_ready, rb_shift, rb_load, pwr_snap_en, apb_pready, apb_irq, on
  apb_pslverr at the end of a transfer, or on apb_prdata of a read without error
- every APB transfer answered within 16 pclk cycles of apb_penable

A run ends with ``BENCH PASS`` as its last line. On the first failed check it prints ``BENCH FAIL`` with the run,
the reason and the cycle, and calls $error.

A second bench, sre_part_tb, drives one sre_part at its own ports for what the top never gives a partition: a
restore whose first word comes without sp_in_first, and rst_n alone in mid-restore with the clock running. It
models the fabric of one partition as sre_tb does, plays the top's side of the command, input credit and done
ports, changes every input at the falling edge of clk, and leaves sp_key open. The same checks of rb_shift,
rb_load and rb_wdata hold in every cycle, and every word sent must have its credit back by the end of its command.

Bounds
------

The Interface document gives one latency, the restore bound of its section Restore, which the bench judges for
every partition with an incompressible frame in a restore without errors of a stream that the engine wrote. The
other bounds catch only what must not hang. All counts are clk cycles unless stated.

===========================================  ====================================================================
Check                                        Bound
===========================================  ====================================================================
trigger or command to frz_req                100
freeze released after DONE or loss of SNAP   1,000
frz_req, mem_wr_valid, mem_rd_ready after    4 (Memory port section)
rst_n falls
restore of a corrupted stream to DONE        2 x RESTORE_BEATS + 512 + TIMEOUT + 1,500, with TIMEOUT = 300
registers read after an operation            20 pclk cycles later (clk-domain values may lag 16)
pwr_snap_good falls to pwr_snap_en falls     17 to 22 (two synchronizer flops, the state register and 16 cycles
                                             of ISOLATE)
pwr_snap_en high in a RAMP time-out of 400   415 to 420
memory pause under TIMEOUT = 300             297 cycles must not time out
last beat to the shifts after a time-out     300 to 340, with TIMEOUT = 300
SNAP_CYCLES after a trigger on frz_trig      equal to the count from the cycle frz_trig is high to the cycle of
                                             the last beat
4:1 and dense snapshots                      600 (the requirement)
incompressible snapshot                      2,400 (the requirement)
last shift after the beat of the trailer     the restore bound (Interface, section Restore)
===========================================  ====================================================================

Runs
----

Each run is one plusargs entry. The seed of a run sets the random gaps and reset points.

==========================  ===========================================================================  ===========
Run                         Sequence and checks                                                          Findings
==========================  ===========================================================================  ===========
+test=workload              power-on, a key snapshot with two nonzero bytes in every word, then two      R10
                            deltas at 4:1, memory always ready. Prints snap_cycles_4to1 (the worst of
                            the three) and fails above 600. This run is the power workload
+test=raw                   a key snapshot with every byte nonzero. Prints snap_cycles_raw and fails     R2
                            above 2,400. Then its restore, and after a power cycle the restore of a key
                            snapshot with partition 0 alone incompressible beside seven zero
                            partitions, both held to the restore bound
+test=frames                snapshots K, D1, D2 of changing states. Restore K gives S0, restore K, D1,   R1
                            D2 gives S2, rollback gives S2, power cycle then K, D1 gives S1, and a
                            delta after power-up is refused with no shift and no rb_load
+test=dense                 partition 0 at 9 nonzero bytes a word with the rest unchanged, then          R3, R11
                            partitions 3 and 6 at 12 and 13 bytes, each held to 600; then only the last
                            128 words of every partition change, reported without a bound; then every
                            partition incompressible behind a memory that stalls for 800 cycles while
                            the partitions fill their FIFOs
+test=corrupt               the restore cases below, each with the model's flags, CKPT_VALID clear,      R5
                            frz_req released, the remaining beats taken (or the discard cancelled);
                            then a good key restore
+test=power                 SNAP off-on-off with the outputs at rest; power-good lost at word 200 of a   R4
                            snapshot (512 shifts, chains in place, aborted stream, ABORTED); power-off
                            at word 200 waits for the snapshot; a stale power-good keeps the sequencer
                            in OFF; a pending power-on dropped after RAMP_TIMEOUT (RAMP_ERR); RAMP
                            time-out; power-good lost in RESET never reaches ON; power-good lost at
                            word 200 of a restore (no load after the cut, discard); a power-off in OFF
                            and a power-on in ON dropped; RESET_CYCLES of 64 taking exactly 32 cycles
                            longer than 32 to the first accepted trigger, and 3 as long as 8. Then
                            power-good lost from 10 cycles before to 2 after the final header's beat of
                            an unchanged snapshot (ABORTED exactly when the stream ends with the
                            aborted final header); power-good lost 0 to 29 cycles after a refused
                            rollback (even delays) or a refused delta restore (odd) lowered frz_req,
                            with frz_ack held a few cycles longer (no shift at all, DONE, REFUSED and
                            PGOOD_ERR without ABORTED); power-good lost 0 to 16 cycles before frz_req
                            falls in a refused delta restore and 0 to 7 cycles before it in a refused
                            rollback, with frz_ack held 8 cycles after frz_req fell (512 shifts in
                            every partition before frz_req falls with DONE, ABORTED and PGOOD_ERR, or
                            no shift with DONE, REFUSED and PGOOD_ERR); power-good lost after 154 to
                            306 shifts of a delta snapshot with 30% of the words changed in 1 to 3
                            bytes (fillers, then the aborted final header next). While these steps run,
                            rb_shift must be low whenever frz_req is low
+test=resets +seed=1,2      both resets at their minimum lengths from the start of the run, whose        R7
                            register values are random; rst_n at 32 cycles at a random word of a
                            snapshot, with frz_trig in the first cycle after it (REJECTED reads 1, read
                            16 pclk cycles later) and CTRL and TIMEOUT kept; prst_n at 4 pclk cycles in
                            mid-access during a snapshot, with an access in its first cycle and the APB
                            registers back at reset values; a CMD write during rst_n (pslverr, no
                            effect); rst_n in every clk cycle of a CMD write, even cycles with seed 2
                            and odd with seed 1 (a write answered with pslverr never acts after the
                            reset); prst_n in each of eight pclk cycles of a CMD.SNAPSHOT write (one
                            snapshot or none); both resets at minimum length at random points of a CMD
                            write; a good snapshot after each. Then rst_n in a shifting snapshot with
                            frz_ack held high after it, and a power-on with frz_trig high in every
                            cycle (no frz_req until frz_ack falls, REJECTED equal to the trigger
                            cycles, then a normal snapshot); the seven registers held in the clk domain
                            read 20 to 50 pclk cycles into a long rst_n (their reset values); rst_n at
                            40 clk offsets across a status transfer, odd offsets with seed 1 and even
                            with seed 2 (STATUS and CKPT_VALID read as the old value or the reset
                            value, whole)
+test=backpressure +seed=3  mem_wr_ready 40% and mem_rd_valid 45% at random, frz_ack after 1 to 12       R2, R8
                            cycles; key and delta snapshots with the five-3-byte-then-18-byte sequence
                            in partitions 1 and 2 and random token lengths elsewhere, both restored
                            and compared, and a rollback
+test=apb                   reset value and access of every register, pslverr on eight unmapped          none
                            addresses, W1C and the interrupt, REJECTED for a trigger while OFF (kept
                            over a write to every read-only register), with TRIG_EN clear, seven while
                            busy, a restore with RESTORE_BEATS 0, three starts in one CMD write,
                            frz_trig with CMD.SNAPSHOT; a trigger held into the idle cycle with a
                            power-off pending is served and the power-off follows; 65,540 triggers
                            while OFF leave REJECTED at 65,535
+test=errors                a delta restore stalled after beat 100 times out (CKPT_VALID clear, the      R5, S1
                            rollback refused, a restore during the discard rejected, the rest
                            discarded, the delta retried and refused); key frames beside refused delta
                            frames in one stream; key frames with partition 6 alone in the first four
                            segments, 64 words each, so that one of their headers is the upper word of
                            an odd beat; CANCEL of a pending discard, then a key restore. Then errors
                            at the end of key streams, found while partitions end their frames: a
                            nonzero filler with its beat held back 0, 3, 6, 9, 12, 40 and 120 cycles,
                            RESTORE_BEATS a beat short, the final header before the last beat, the
                            memory stopping before the final header's beat with TIMEOUT 5, 13 and 2, an
                            aborted final header, a final header with a count, a wrong final header
                            check, and TIMEOUT 0. Each must end with DONE and FMT_ERR or TIMEOUT within
                            3,000 cycles, 512 shifts in every partition (no load with TIMEOUT 0), the
                            rest discarded and CKPT_VALID 0, and the next snapshot codes key frames
+test=random +seed=4        fourteen operations drawn at random (snapshots of changed states by          R1, R2, R5
                            trigger or command, restores of any earlier stream, rollbacks, power
                            cycles, restores of a key stream with one bit flipped), with random
                            memory gaps and frz_ack delays, each judged by the model
==========================  ===========================================================================  ===========

The sign-off command takes at most twelve runs for a design's bench and repeats them on both netlists in
gatesim, so four more runs stand as extra benches in the levels' configurations, one in sre_top's and three in
sre_part's. Its coverage and mutants checks run them, but not those of a release run. The partition's three also
run in the unit tests.

=====================  ============  =============================================================================
Run                    Level         Sequence and checks
=====================  ============  =============================================================================
sre_tb +test=sequence  sre_top       2,049 snapshots after rst_n of unchanged partitions, so that every frame is
                                     two words. The first and the last are judged in full, each of the others by
                                     parse_stream (snapshot number, key flags, frames, 512 shifts without a
                                     load). SEQUENCE must read 2,048 before the last one
sre_part_tb            sre_part      after the partition's reset, a RESTORE and one word without sp_in_first and
+test=first_flag                     with sp_in_key low: no shift and no error flag for 40 cycles, then ABORT
                                     gives 512 shifts with rb_load low, the chains in place, no error flag and
                                     every credit back. Then a key restore, and the unflagged word once more with
                                     the checkpoint valid
sre_part_tb            sre_part      a key restore, then rst_n for 8 cycles after shift 100 of a second one: no
+test=reset                          shift from the third edge of the reset, sp_busy, sp_ckpt_valid,
                                     sp_out_valid, sp_in_credit and the error flags low. The restore again, its
                                     command in the second cycle after rst_n rises, must restore every word
sre_part_tb            sre_part      ABORT while idle (with the checkpoint valid, and with a CRC flag held): no
+test=abort                          sp_busy, no sp_done, flags kept, then INVALIDATE and a restore taken as usual;
                                     ABORT in the cycle after RESTORE (later words dropped, 512 shifts with rb_load
                                     low, one sp_done); ABORT one cycle before sp_done, in its cycle and one cycle
                                     after it, each followed by INVALIDATE, which must be taken and clear
                                     sp_ckpt_valid
=====================  ============  =============================================================================

Restore cases
-------------

The cases in tests/cases are written by tests/cases/gen_cases.sv from the model, from one sparse key state in all
eight partitions unless a case needs another. Each file starts with a word that gives its beat count,
RESTORE_BEATS and the STATUS flags 15:8 that the model expects, and the bench checks that its own model agrees
before running the case. Format corruptions rewrite the trailer, so that the CRC stays consistent and only FMT is
expected. The partition's mutation check changes u_part0 alone, so frame_tails and cut_in_run, which were added
for it, corrupt partition 0.

===================  =================================================================  ===============
Case                 Corruption                                                         Expected
===================  =================================================================  ===============
mask_cleared         partition 2, one mask bit of a data token cleared                  FMT (frame)
run_flipped          partition 5, bit 6 of a run count flipped                          FMT (frame)
early_end            partition 1, end token after word 299                              FMT (frame)
surplus_word         partition 6, a word between the padding and the trailer            FMT (frame)
truncated_frame      partition 3, the last six coded words dropped                      FMT (frame)
bad_check            second frame header, one check bit flipped                         FMT (stream)
bad_crc              partition 4, one data byte changed, trailer kept                   CRC
beats_short          RESTORE_BEATS four beats short of the final header                 FMT (stream)
truncated_stream     the memory holds half the stream                                   TIMEOUT
frame_tails          the end of four frames (see below)                                 FMT (frame)
cut_in_run           partition 0, a run of 509 between the 18-byte tokens of words 0    FMT (frame)
                     and 510, the last coded word dropped inside the token of word 511
good_key             none                                                               no error
===================  =================================================================  ===============

In frame_tails ERR_PART must name four partitions. Partition 0 has a data token after word 511. Partition 1 stops
after the token of word 511 with no end token, within three bytes of a word end, so that its padding cannot read as
an end token. The trailer of partition 2 has its key flag clear, and partition 3 has a nonzero first padding byte.
In cut_in_run the cut is found while partition 0 is still expanding the run, so the unpacker queues it behind the
token of word 510, and word 511 must be shifted with rb_load low.

Figures
-------

The bench prints these lines. The cycle count runs from the clk cycle in which frz_trig is high to the cycle in
which the last beat transfers.

==========================  ===============  ================================================
Figure                      Run              Condition
==========================  ===============  ================================================
snap_cycles_4to1            +test=workload   every word 4:1, the worst of three snapshots
snap_cycles_raw             +test=raw        every byte nonzero
snap_cycles_dense_one       +test=dense      partition 0 at 9 bytes a word
snap_cycles_dense_two       +test=dense      partitions 3 and 6 at 12 and 13 bytes a word
snap_cycles_late            +test=dense      the last 128 words of each partition change
==========================  ===============  ================================================

Not checked
-----------

- Scan shift and test_mode (R6) are not exercised: the bench holds test_mode and scan_en low.
- Unknown values inside the design are seen only where they reach a port. The bench drives no partition output
  unknown while SNAP is off, because that needs access inside dut.
- The order of words inside a segment is checked, but the segmentation itself is free, so the rule that a header
  counts only words already complete is not checked.
- The races of the table Requests that meet that depend on one exact cycle (a W1C in the cycle a flag is set, a
  REJECTED write in the cycle of a rejection, a CTRL write against frz_trig) are not forced.
- A rollback cut by loss of SNAP is run only with every partition refusing it, and no restore is run in which a
  refused partition meets a stream error.
- The sweep of losses before frz_req falls starts two cycles after frz_ack rose, so a loss that reaches the engine
  between the accept and frz_ack is not judged there. It uses the 10-beat refused stream of the sweep after the
  refusal, and it does not judge REFUSED after a cut restore, since the Interface document does not say whether a
  restore cut while it invalidates the checkpoints sets it.
- Latencies inside the engine are bounded only as in the table Bounds.
- The packer and unpacker unit tests (R2) are not part of this bench.
- Of the delays of a nonzero filler's beat, +test=errors runs 0, 3, 6, 9, 12, 40 and 120. On the RTL before
  532a71b the delays 2, 4 and 8 also hung and 10 left a checkpoint valid, and those are not run. A wrong header
  number in the final header is not run, since it is found in the same cycle as a wrong check.
- The rst_n sweep across a status transfer cannot see a held word change while the pclk side takes it, because
  RTL simulation takes the word whole. The assertion in the crossing reports such a change. With the reset of the
  held word put back in a copy of the RTL it fired in the resets runs, and Verilator stopped at the first.
- Each delay of the loss of SNAP after a refusal runs one operation, a rollback on even delays and a restore on
  odd ones. Of the five loss points in the delta snapshot, two showed the stray frame header on the RTL before
  532a71b.

Weaknesses
----------

The partition's mutation check (signoff/sre_part.toml) left five survivors on the bench of commit 046c2f1. Each was
applied to u_part0 in a copy of the RTL and run through the twelve runs. The token after word 511
(rtl/sre_decoder.sv:128, ``!ended`` stuck at 0 for fmt_err) now fails in frame_tails, and the cut token queued
as a run (rtl/sre_unpacker.sv:254, bit 1 of KIND_FAULT inverted for spare_kind) now fails in cut_in_run. The
encoder's survivor changes nothing that the Interface document defines:

- rtl/sre_encoder.sv:132, bit 7 of the OR input at byte 6 stuck at 0 where upper byte 4 is placed after two lower
  bytes. Upper byte j is ORed into byte j + s, where s is the number of nonzero lower bytes. Before the OR, that
  byte holds only lower bytes at or above s, which are zero after compaction, and upper bytes placed under another
  count, which the four equal copies of the count rule out. A k-induction proof of these two facts on a copy of
  the encoder passed at depth 3 from any state after the first clock edge, and failed when the second was moved
  down by one byte.

The other two have tests of their own now. Each was applied in a scratch copy of the RTL and the benches were
built with the options of the sign-off command, and the RTL without the change passed the same runs:

- rtl/sre_fifo.sv:59, in_first_q stuck at 1. The top marks exactly the first word that it routes to each
  partition with sp_in_first, so only the partition's own bench gives a first word without the flag. With the
  change the partition takes the unflagged word as the first word of a delta frame while its checkpoint is not
  valid, and sre_part_tb +test=first_flag fails before its ABORT because sp_err_refused is high.
- rtl/sre_fifo.sv:140, bypass_now stuck at 0. Every restore word then passes through the FIFO's SRAM, whose reads
  wait for cycles without an arrival, so the shifts fall behind while a partition receives a word in every
  cycle. Words, flags and errors are unchanged. The restore bound of the Interface document catches it in
  +test=raw, where partition 0, incompressible beside seven zero partitions, made its last shift 26 cycles after
  the beat of its trailer, against 20 allowed and 12 without the change. The restore of eight incompressible
  partitions moved from 4 to 8 cycles to 8 to 12. Partition 6 of +test=errors, alone in four segments of 64
  words, ended 75 cycles after its trailer's beat against 21 without the change, but that stream is the bench's
  own and is not judged.

The top's mutation check (signoff/sre_top.toml, with sre_part kept whole) left seven survivors on the bench of
commit 35a1875, and each was applied in a copy of the RTL in the same way. Three fail now. A write to a read-only
register must leave REJECTED as it was (rtl/sre_apb_regs.sv:113, every write taken as a crossing, fails in
+test=apb). A header that counts 64 words for partition 6 in the upper word of an odd beat must be read in full
(rtl/sre_split.sv:169, bit 6 of that count lost where counts above one are found, fails in +test=errors). Bit 11
of the incremented SEQUENCE stuck at 0 (rtl/sre_freeze.sv:237) fails in sre_tb +test=sequence, where SEQUENCE
read 0 instead of 2,048 after 2,048 snapshots, at cycle 1,131,295. Four pass every run:

- rtl/sre_merge.sv:509, bit 7 of a partition's count of waiting words stuck at 0 where a header takes its share.
  The header takes the count of the cycle before, up to 255, so what is left is a word or two plus the excess over
  255. A bit of weight 128 needs more than 380 complete words waiting, and a partition holds at most about 270
  (its FIFO of 256, its queue of four, the top's buffer of eight and the spine stages). The stalled memory of
  +test=dense, where every partition fills its FIFO, passes with it.
- rtl/sre_merge.sv:230, parity_q not cleared by rst_n or a flush. Every snapshot starts with a flush, whose next
  parity is zero whatever the register holds, so a parity left by a reset never reaches a read.
- rtl/sre_merge.sv:433, second_q not cleared by rst_n or the start. It is read only with grants that the start
  clears, and only under plan_valid_q, which the first plan of a snapshot sets together with a new second_q.
- rtl/sre_spine.sv:60, part_cmd_valid of the staged partitions not reset by rst_n. A command held in that register
  when rst_n arrives reaches its partition in the cycle in which the partition's own reset arrives, and the reset
  takes precedence.

The top's whole sign-offs T27 (RTL of commit bc26549) and T31 (RTL of 8178e3a, with the freeze controller's mend)
left the same four survivors, now at
rtl/sre_merge.sv:592 (bit 7 of avail_taken), rtl/sre_merge.sv:275 (parity_q), rtl/sre_merge.sv:512 (second_q)
and rtl/sre_spine.sv:56 (part_cmd_valid). Against that RTL the flush still sets the next parity to zero, second_q
is still cleared in the block that clears plan_valid_q, and the staged command register still shares its reset
condition with the staged partition reset. The bound on the count of waiting words was not derived again on that
RTL.

The restore bound is judged only where the Interface document gives it. A partition that receives a word in
every cycle while its queue is full writes every arrival to its FIFO's SRAM, whose reads wait for a cycle without
an arrival, so its shifts can stop for a whole segment. In +test=errors partition 6, incompressible and alone in
four segments of 64 words, made no shift for 65 cycles three times after word 28, and its last shift came 21
cycles after its trailer's beat. That stream is built by the bench, and no restore time is required for it.

The saturation of REJECTED was checked to fail on a copy of the RTL whose counter wraps (it read 4).

Planted faults
--------------

Each level's configuration lists the project's own hazards as [[fault]] entries, and the sign-off command's faults
check plants each patch of tests/faults in a copy of the project and its build. It runs the entry's build command,
if there is one, and then either the named check must fail or the entry's command must fail and print the given
text. The entries marked release need a layout and are planted only in a release run.

========================  ========  ===============================================  ============================
Patch                     Level     Hazard                                           Caught by
========================  ========  ===============================================  ============================
checkpoint_write_phase    sre_part  a snapshot writes checkpoint word k in the       bench (the phase assertion
                                    phase in which its bank is read                  of u_ckpt)
crc_latency_short         sre_part  CRC_LATENCY below the latency of sre_crc32, so   bench
                                    the trailer carries an unfinished CRC
first_flag_ignored        sre_part  in_first_q stuck at 1, every restore word        ``make units`` (sre_part_tb)
                                    taken as flagged
sram_clock_on_macro_tree  sre_part  the SRAM clock pins left on the clock net, so    ``make flow-check-part``
                                    that they join the macro tree (release)          (macro_clocks), after
                                                                                     final-part
clamp_bypass              sre_top   rb_shift of every partition past its clamp       bench
clamp_enable_decoded      sre_top   the spine clamps enabled from the sequencer's    ``make clamp-check`` on the
                                    decoded next clamp state, not a register copy    synthesized top
sequence_no_reset         sre_top   SEQUENCE, always on, kept over rst_n             bench
frz_req_no_reset          sre_top   the always-on freeze request register without    ``make xreset-top``, after
                                    a reset (release)                                place-top
scan_chain_across_clocks  sre_top   the first pclk flop at the end of the last clk   ``make scan-top``, after
                                    chain (release)                                  place-top
========================  ========  ===============================================  ============================

The six entries without a layout were run with ``signoff run --only faults`` on the files of commit 3e161df, with a
build that held the placed and final netlists and the partition's views of the last layouts and a fresh synthesis of
the top, and each was caught. At the partition, checkpoint_write_phase stopped +test=workload at the assertion (a
write of word parity 0 in its read phase), crc_latency_short stopped it at partition 0's trailer (frame word 129),
and ``make units`` exited with 2 for first_flag_ignored, 18 min for the three on two cores. At the top, clamp_bypass
stopped +test=power when partition 0 kept shifting with the fabric running after the loss of SNAP, the clamp check
found 138 of the 307 outputs of each partition enabled from no clamp register with clamp_enable_decoded, and
sequence_no_reset stopped +test=resets (seed 1) with SEQUENCE reading 1 after rst_n, 12 min for the three. The three
release entries were not planted by the faults check. Each was planted by hand in a scratch copy of the project
instead, with its build command and then its command. frz_req_no_reset gave 159 unknown samples in xreset-top
(frz_req known only from clk edge 191) after a placement of 9 min 48 s on two cores, and scan_chain_across_clocks
stopped scan-top at the trace ("chain 78 is clocked from ['clk', 'pclk']"). sram_clock_on_macro_tree ran the
partition's flow from the floorplan to the final stage in 5 min, and the flow gate found nothing until it had the
class macro_clocks (Flow checks), because the partition still met timing. It then failed with "0 of 6 SRAM clock
pins hung off the tree".

Results
-------

All twelve runs of the bench of commit 3e161df pass on the RTL of 793af8b in the compiled two-state simulator, in
the sign-off command's bench check of each level. At the top they took 24.2 s together on two shared cores, of
which the raw run took 1.7 s of processor time with its two restores and the reset runs 2.2 and 3.0 s. The
figures below come from the same check and equal those of the bench of commit 59e7756 in both simulators. The
twelve runs were not repeated in the four-state simulator on this commit.

The extra benches passed in runs of their own, built with the options of that check. The sequence run took
1,129,943 cycles for snapshots 1 to 2,047 (552 cycles a snapshot) and 90.6 s of processor time, which was 96 s of
wall time alone on one core and 169 s beside a build. That is far above the 40 s that the sign-off command asks of
all runs together, so the run stands outside the design's runs. Both runs of sre_part_tb passed in 0.1 s each,
and in the four-state simulator through ``make units``.

The same bench passed on the RTL of commit 0529def of the branch that gives each partition clock gate its own
enable copy register, puts a two-entry write buffer at the memory port and drops sp_key: all twelve runs, the
sequence run (86.9 s of processor time) and both runs of sre_part_tb, in scratch builds with the options of the
sign-off command, and with the same margins of the restore bound.

The coverage check of each level, which runs the extra benches too, passed on commit 5166eab with the figures of
the design's own bench alone: 99.6% of lines and 99.2% of branches in sre_part, 99.2% and 98.7% in sre_top. The
sequence run took 162 s of wall time there. The mutants checks were not run on these commits (the partition's
took 6,759 s in its last sign-off run), so the three survivors above were caught only in the runs by hand.

The restore bound held with these margins, the last shift counted from the beat of the trailer:

====================================================  ==========  =====
Restore                                               Last shift  Bound
====================================================  ==========  =====
+test=raw, every partition incompressible             4 to 8      20
+test=raw, partition 0 beside seven zero partitions   12          20
====================================================  ==========  =====

=====================  =====  ======
Figure                 Value  Bound
=====================  =====  ======
snap_cycles_4to1       569    600
snap_cycles_raw        2,340  2,400
snap_cycles_dense_one  546    600
snap_cycles_dense_two  552    600
snap_cycles_late       740    none
=====================  =====  ======
