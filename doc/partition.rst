Lane partition
==============

The lane partition (sre_part) reads and writes the 128 readback chains of 16 lanes, keeps the checkpoint of its
512 words in four SRAMs, codes each snapshot word against that checkpoint and streams the frame to the top over
the spine. A restore takes a frame from the spine and drives the decoded words back onto the chains, and a
rollback drives the checkpoint itself onto them. Its ports are those of the interface specification (Interface,
section Partition ports). Every output is driven by a flop, and every input goes straight into a flop.

Structure
---------

==============  ==============  ================================================================================
Instance        Module          Function
==============  ==============  ================================================================================
u_ctrl          sre_part_ctrl   command register, sequencing, status, trailer build and check, CRC (u_crc)
u_lane          sre_lane_io     lane registers, shift decision and counter, restore queue, checkpoint requests
u_ckpt          sre_ckpt        checkpoint banks, bank phase, stream buffer, checkpoint-valid flag
u_fifo          sre_fifo        spine registers, output credits, cut-through, word queue, 256-word SRAM FIFO
u_encoder       sre_encoder     delta, zero-byte mask, byte compaction, run count
u_packer        sre_packer      token assembly into 128-bit words
u_unpacker      sre_unpacker    token extraction from the frame words
u_decoder       sre_decoder     byte and run expansion, XOR with the checkpoint
==============  ==============  ================================================================================

The six SRAMs are fakeram_256x64 macros behind sre_sram:

=====================  ===========================  ==========
Instance               Contents                     Bits
=====================  ===========================  ==========
u_ckpt/u_bank_a_lo     checkpoint bank A, even k    63:0
u_ckpt/u_bank_a_hi     checkpoint bank A, even k    127:64
u_ckpt/u_bank_b_lo     checkpoint bank B, odd k     63:0
u_ckpt/u_bank_b_hi     checkpoint bank B, odd k     127:64
u_fifo/u_ram_lo        FIFO                         63:0
u_fifo/u_ram_hi        FIFO                         127:64
=====================  ===========================  ==========

Word k lies in bank A at address k/2 when k is even and in bank B at address (k-1)/2 when it is odd. Every SRAM
input is driven by a flop. Read data passes nothing but the hold enable of its first flop before any logic uses
it. The partition holds no synchronizer and no clock gate. scan_out is tied low in the RTL, and the layout flow
stitches the PART_SCAN_CHAINS chains.

rst_n is taken into one flop for each unit (reset_ctrl, reset_lane, reset_ckpt, reset_fifo, reset_snapshot and
reset_restore in sre_part), so every unit is reset one cycle after rst_n. These flops have equal inputs and must be
kept apart by synthesis, as must the 16 rb_shift flops and the 16 rb_load flops of u_lane.

Snapshot
--------

A snapshot shifts the chains 512 times with rb_load low. Word k is read from rb_rdata in the cycle of its shift
(S below) and meets checkpoint word k at the encoder one cycle later. The checkpoint is read one word ahead, in the
shift cycle of the word before, and each word is written back two cycles after its shift, so the checkpoint becomes
the snapshot's state.

=======  ========================================================================================
Cycle    Event for word k
=======  ========================================================================================
S - 1    shift decision (snapshot running, fewer than 512 shifts, in_afull low, phase equal to
         (k + 1) mod 2) and read request of word k + 1
S        rb_shift high, rb_rdata shows word k, checkpoint read access of word k + 1
S + 1    encoder input (in_valid, in_word from the rb_rdata register, in_ckpt from the read data
         register of bank k mod 2), write request of word k
S + 2    checkpoint write access of word k
=======  ========================================================================================

Word 0 is read on its own in the first cycle of the command, which is why the first shift comes 3 cycles after
sp_cmd_valid. A read data register keeps word k until its bank reads word k + 2, which happens in the shift cycle
of word k + 1 and so always after word k has reached the encoder. In a key frame the checkpoint is not read and
in_ckpt is zero. in_afull stops the shift of the following cycle.

The packer's words and, after its last word, the trailer enter the output side of u_fifo through one
valid/ready port. An accepted word goes to the spine register at once when it cuts through, and it is also held
for one cycle in two stage registers, one for the CRC and one for the FIFO write data. The trailer holds the CRC
of the earlier words, their number and the key flag. It is offered in the third cycle after the last packer word was
accepted, because sre_crc32 shows a word's effect 2 cycles after it enters (CRC_LATENCY in sre_part_ctrl, which
must not be less than that latency).

Output FIFO and cut-through
---------------------------

u_fifo holds words in a queue of four registers and, behind it, in the SRAM FIFO of 256 words. A slot of the
queue is reserved in word order when a word is accepted or when its SRAM read is issued, so a word can take its
slot while older reads are still in flight. The SRAM takes a word only when the queue is full or the SRAM already
holds words. It is single-port, so each cycle holds at most one access, and a word that passes it costs a write
and a read. The access and the source of the next spine word are chosen from registered state alone:

=====================================  ==========================================================
State                                  Choice
=====================================  ==========================================================
credit, queue and SRAM empty           accept a packer word into the spine register (cut-through)
credit, queue holding a word           send the oldest queued word
SRAM empty, queue slot free            accept a packer word into the queue
SRAM holding words, credit, slot free  read the oldest SRAM word into the queue, hold the packer
queue full or SRAM holding words       accept a packer word into the SRAM while it has room
=====================================  ==========================================================

A short lack of credit therefore costs no SRAM access, and a partition that codes densely sends at the rate of its
credits. With credit it sends one word a cycle, and a partition whose words do not compress holds its shifts
through in_afull instead. Only while the top withholds credit for more than four words does the SRAM fill, by up to
256 words.

=============================================  ======  ===================================================
Path                                           Cycles  Stages
=============================================  ======  ===================================================
packer word accepted to sp_out_data            1       spine register
queued word to sp_out_data                     1       spine register
SRAM read chosen to its queue slot             3       access, read data, read register
sp_out_credit at the pin to a usable credit    2       input register, credit counter
=============================================  ======  ===================================================

The output credit counter is set to 8 at each command and is decremented when a word is sent, so sp_out_valid is
only ever high against a credit that the top has granted. sp_out_word is registered
from the packer's out_word_done, and for the trailer it rises together with sp_out_last in the cycle the trailer is
offered, one cycle before the trailer can appear on sp_out_data.

Restore
-------

Words from the spine are registered at the pin (arrival) and held in the FIFO stage register for the next cycle.
The same queue of four registers feeds the unpacker. While the SRAM is empty and a queue slot is free, an arriving
word takes the slot. Otherwise it is written to the SRAM, and its write always takes the next access because the
spine has no stall. Reads fill the queue in the remaining cycles. Each word that leaves the queue returns one
sp_in_credit a cycle later.

The first word's key flag decides the frame. A key frame decodes against zeros (ck_valid held high, ck_word zero),
and a delta frame against the checkpoint, which u_ckpt streams to the decoder in order through a 6-word stream
buffer. frame_start reaches the unpacker and decoder one cycle after the first word arrives, and the unpacker sees
its first word one cycle later. The trailer is found by sp_in_last. It is never given to the unpacker, and
in_end rises once every earlier word has been taken.

The CRC runs over the earlier words from its stage register, one cycle after each arrives. Three cycles after
the trailer arrives, its fields are judged:

==================  ============================================================================
Flag                Cause
==================  ============================================================================
sp_err_crc          trailer bits 31:0 differ from the CRC of the earlier words
sp_err_fmt          trailer bits 47:32 differ from the number of earlier words, bit 48 differs
                    from the first word's key flag, or bits 127:49 are not zero, or the decoder's
                    fmt_err or the unpacker's pad_err is high in any cycle of decoding
==================  ============================================================================

Both flags can be set by one frame. Decoded words enter a two-word queue in u_lane, so the decoder's out_ready is
a register and does not wait for the bank phase. A word accepted from the decoder in cycle D is on rb_wdata with
rb_shift and rb_load (out_load) in D + 2 at the earliest and is written back as checkpoint word k one cycle after
its shift. out_ready is low outside the restore's decoding. Every word before the trailer goes to the unpacker,
also after the 512th shift, because the last word can hold the end token.

Checkpoint bank schedule
------------------------

A phase bit in u_ckpt alternates every cycle. In a cycle of phase 0 bank A may be read and bank B written, and in
a cycle of phase 1 bank B may be read and bank A written. Word k is therefore read only in a cycle of phase
k mod 2 and written only in a cycle of phase (k + 1) mod 2.

==============  ===================================  ==============================  ==============================
Operation       Shift of word k in phase             Read of word k                  Write of word k
==============  ===================================  ==============================  ==============================
snapshot        (k + 1) mod 2                        shift cycle of word k - 1       shift cycle + 2
restore         k mod 2                              stream, ahead of use            shift cycle + 1
rollback        any                                  stream, ahead of use            none
==============  ===================================  ==============================  ==============================

In a snapshot that shifts every cycle, the cycle that reads word k writes word k - 3, and in general the distance
d between the word read and the word written in one cycle is odd.

A shift waits for its phase, so a stall in a snapshot or a restore lasts an even number of cycles, at most one
more than its cause needs, and d stays odd. No bank is ever read and written in one cycle. The phase is
set when a command is taken at the pin, so that word 0 can be read in the first cycle of the command. Stream reads
fill the 6-word stream buffer with at most one read a cycle. Six entries cover the 5 cycles from a read decision
until the entry it fills can be freed, so the stream delivers one word a cycle. An assertion in u_ckpt reports any
access out of its phase.

Commands
--------

A command is taken in the cycle after sp_cmd_valid, and sp_busy is high from that cycle up to the cycle of
sp_done. The error flags are cleared when a command is taken and then hold until the next one.

=================  ===============================================  ===============================================
Command            Action                                           Ends (sp_done) when
=================  ===============================================  ===============================================
SNAPSHOT           key frame if the checkpoint is not valid, else   the trailer has been sent and the last write
                   a delta frame                                    back is done, and checkpoint valid is set
RESTORE            waits for the first word, then decodes and       512 shifts are made and the trailer is judged
                   shifts                                           and dropped, and valid is set (cleared on any
                                                                    error)
RESTORE, refused   a delta frame while not valid, every word is     the trailer has arrived, with sp_err_refused
                   taken and dropped and nothing shifts
ROLLBACK           the stream of checkpoint words is shifted onto   512 shifts are made
                   the lanes with rb_load high
ROLLBACK, refused  no shift                                         at once, with sp_err_refused
INVALIDATE         clears checkpoint valid                          at once
ABORT              during a restore, stops the decoder, drops       the restore ends when 512 shifts are made, and
                   later words and shifts with rb_load low          checkpoint valid is cleared
=================  ===============================================  ===============================================

A command that ends at once has sp_done 3 cycles after sp_cmd_valid. ABORT never starts a command and raises
neither sp_busy nor sp_done of its own. It acts only during a restore, up to the cycle before its sp_done, and is
ignored at any other time, because the top sends it on a view of sp_done that is one or two cycles old. An aborted restore
judges no trailer. A restore's first word must reach the pin no earlier than the cycle after sp_cmd_valid.

Cycle budgets as built
----------------------

Cycles are counted from the cycle in which the named signal is high at the pin. The partition's share is fixed by
its registers, and the coder units add their own latency (Lc, from the encoder input of a word to the acceptance
of the packer word it completes).

=================================================  ======  =============  ==================================
Path                                               Budget  As built       Condition
=================================================  ======  =============  ==================================
sp_cmd_valid to first rb_shift                     3       3
a shift to the word it completes on sp_out_data    12      2 + Lc         cut-through with credit
last shift to trailer on sp_out_data               16      5 + Lc         last packer word accepted at once
rollback, sp_cmd_valid to first rb_shift           none    8
=================================================  ======  =============  ==================================

Lc must therefore stay at 10 cycles or less. In the partition's own simulation with the five coder units, a 4:1
delta made its 512 shifts in 512 cycles, a word reached sp_out_data at most 10 to 11 cycles after the shift that
completed it, and the trailer followed the last shift by 13 to 14 cycles, depending on the data. The 578 words of
an incompressible delta left on 577 consecutive cycles, with a gap before the trailer that the CRC latency sets,
while the shifts stalled under in_afull.

Timing
------

The spine and lane ports are timed with most of the cycle outside the partition, so no logic stands between a
flop and an output pin, and only the 3-bit command decode stands between sp_cmd and its flop. The run levels of
the shift decision (snapshot, restore, rollback, finish) are registers of their own, so that a shift decision
starts from flops. It drives the 16 rb_shift and 16 rb_load flops, the shift counter and the checkpoint read
request, and the layout buffers that net. rb_wdata loads in every cycle from a source that registered copies of
the run levels and of the restore queue's head select, one copy for each group of four lanes, so no decision
reaches its 128 selects. The spine word's trailer select likewise has a register copy for each 16 bits.

The shift parity (word index against bank phase) is a register of its own, computed a cycle ahead. The CRC's
input register drives nothing but the CRC, and the FIFO SRAMs have their own copy of it. In trial synthesis with
the functional constraints of the partition, its own units with the coder units as black boxes came to about
11,300 cells, 3,200 of them flops.
