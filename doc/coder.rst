Coder datapath
==============

The coder datapath turns a partition's 512 words into the byte stream of a frame and back. On a snapshot the
encoder codes each word against its checkpoint word and forms byte groups, the packer assembles the groups into
128-bit frame words, and the CRC unit covers those words for the trailer. On a restore the unpacker cuts the frame
words into tokens and the decoder expands the tokens into 512 words for the chains. The format of the frame, of its
tokens and of its errors is that of the Interface document, sections Frame and Restore. The partition controller
adds the trailer and checks it.

Every module has ``clk`` and ``rst_n``, a synchronous reset active low. Only control state is reset. Wide data
registers start undefined and are never read before they are written. A stream transfers in a cycle with valid and
ready both high, and no valid waits for its ready. Cycle numbers below count from the cycle of an input transfer
(cycle t), so an output "in t+2" is first seen two clock edges later.

Encoder
-------

``sre_encoder`` takes one word a cycle without back-pressure. Each word passes two register stages and then waits
in a buffer of 12 groups, from which a group register feeds the packer.

=============  =====  =====  ===================================================================================
Port           Dir    Width  Description
=============  =====  =====  ===================================================================================
frame_start    in     1      one-cycle pulse at least one cycle before word 0 of a frame
frame_key      in     1      with frame_start, the frame is a key frame and is coded against zeros
in_valid       in     1      word k of the frame, k = 0 to 511 in order
in_word        in     128    chain word k
in_ckpt        in     128    checkpoint word k, in the cycle of in_word (ignored in a key frame)
in_afull       out    1      the encoder has room for fewer than 6 more words, from a register
grp_valid      out    1      a group is offered, from a register
grp_len        out    5      bytes in the group, 0 to 22
grp_bytes      out    176    the group, byte 0 in bits 7:0, every byte at and above grp_len zero
grp_end        out    1      the group ends with the end token
grp_ready      in     1      the packer takes the group
=============  =====  =====  ===================================================================================

The delta is ``in_word XOR in_ckpt``, or ``in_word`` in a key frame. It is formed before the first register, so
``in_ckpt`` may arrive late in its cycle (one XOR and a multiplexer ahead of a register). The zero-byte mask and the
byte compaction use a tree of merges, in which each half is placed after the nonzero bytes of the half below it.
The words since frame_start are counted, and word 511 closes the frame.

==========  ============================================================
Stage       Work
==========  ============================================================
t           in_valid, XOR with the checkpoint into the delta register
t+1         byte mask, merges up to eight bytes
t+2         last merge, run count, group written into the buffer
t+3         group register loaded when it is empty or being taken
t+4         grp_valid (earliest)
==========  ============================================================

Each group holds the tokens that one word completes:

====================================  =====================================  ======  =======
Word                                  Group                                  Length  grp_end
====================================  =====================================  ======  =======
nonzero, no zero words before it      data token                             3..18   0
nonzero after a run of n zero words   run token (n), data token              7..22   0
zero, not word 511                    none, the run grows                    \-      \-
zero, word 511                        run token (n), end token               8       1
nonzero, word 511                     as above, then a second group          4       1
                                      holding only the end token
====================================  =====================================  ======  =======

A run is never split, so n can reach 512. Word 511 with a nonzero delta therefore gives two groups in two cycles.

``in_afull`` counts every word from its in_valid until its group is loaded into the group register (zero words
leave after stage t+2). It is high in a cycle when that count is above 6 at the start of the cycle. With the
producer's rules (no shift in a cycle after a cycle with in_afull high, each word at most 4 cycles after its
shift) at most 5 words can be on their way when in_afull rises, so the buffer of 12 never overflows. The depth of
12 also covers the round trip, so an incompressible frame is not slowed beyond the packer's 16 bytes a cycle.

Packer
------

``sre_packer`` places each group after the last byte held, in a 48-byte assembly register read as three word slots
with a running byte offset modulo 48, and emits a word once its 16 bytes are held.

=============  =====  =====  ===================================================================================
Port           Dir    Width  Description
=============  =====  =====  ===================================================================================
grp_valid      in     1      group offered
grp_len        in     5      0 to 22, at least 1 with grp_end
grp_bytes      in     176    bytes at and above grp_len must be zero
grp_end        in     1      last group of the frame
grp_ready      out    1      the group is taken
out_valid      out    1      a complete word is offered
out_word       out    128    the oldest complete word, byte 0 in bits 7:0
out_last       out    1      with out_valid, the word holds the end of the padding
out_ready      in     1      the word is taken
out_word_done  out    1      out_valid and out_ready
=============  =====  =====  ===================================================================================

A group first enters a stage register together with its place (slot and byte of its first byte), which is worked
out on entry from the place and length of the group before it. For a group with grp_end the place of the next
group moves on to the next word boundary, and the bytes up to that boundary belong to the group as padding. The
next stage rotates the group and its write mask into the 48 byte positions. The assembly stage takes the rotated
group when the bytes held and the group (with its padding) fit in 48, so its loop is a 6-bit add, a compare and a
byte-wise select.

==========  =====================================================================
Stage       Work
==========  =====================================================================
t           group transfer, place from the group before
t+1         rotation into place
t+2         accepted if it fits, written into the assembly register
t+3         out_valid for a word completed by the group (earliest)
==========  =====================================================================

The fit test uses the bytes held at the start of the cycle and does not count a word leaving in the same cycle.
Groups flow at one a cycle while the bytes held stay at or below 26. The output is one word a cycle at most, so a
stream of incompressible words (18-byte groups) settles at 16/18 of a group a cycle. A group of length 0 without
grp_end is taken and changes nothing. ``out_word_done`` equals ``out_valid && out_ready``, so a word is announced
in the cycle it leaves. From the cycle of in_valid for word 511 to out_valid of the last word takes 7 cycles (word
511 zero) or 8 cycles (word 511 nonzero) with grp_ready and out_ready free.

CRC-32
------

``sre_crc32`` computes the CRC-32 of the Interface document, section Frame, over the words given since ``clear``.

=========  =====  =====  ==========================================================================
Port       Dir    Width  Description
=========  =====  =====  ==========================================================================
clear      in     1      starts a frame, the state becomes 32'hFFFFFFFF
in_valid   in     1      a word of the frame
in_word    in     128    byte 0 in bits 7:0, taken first, each byte from bit 0
crc        out    32     the CRC after the final XOR of every word given since clear
=========  =====  =====  ==========================================================================

The data term of a word (its CRC from a zero state) is registered in the cycle of in_valid and added to the state
in the next cycle. ``crc`` is therefore right in t+2 after the last in_valid in t, and it holds until the next
in_valid or clear. A word given with in_valid in the cycle of clear belongs to the new frame. Every CRC bit is a
balanced XOR of its taps, and the data term takes most of a cycle, so ``in_word`` must come from a register.

Unpacker
--------

``sre_unpacker`` holds three frame words in a window and cuts them into tokens.

=============  =====  =====  ===================================================================================
Port           Dir    Width  Description
=============  =====  =====  ===================================================================================
frame_start    in     1      one-cycle pulse, clears the unpacker, in_ready is low in that cycle
in_valid       in     1      frame word before the trailer, in order
in_word        in     128    byte 0 in bits 7:0
in_ready       out    1      the word is taken, never dependent on in_valid
in_end         in     1      level, no more data words will come (the trailer has been reached)
tok_valid      out    1      a token is offered, from a register
tok_ready      in     1      the token is taken
tok_kind       out    2      0 data, 1 run, 2 end, 3 fault
tok_mask       out    16     data token, bit i set when byte i is nonzero
tok_bytes      out    128    data token, the nonzero bytes compacted, the first in bits 7:0
tok_count      out    16     run token, the run length (1 to 65535)
pad_err        out    1      sticky until frame_start, nonzero padding or a further word
=============  =====  =====  ===================================================================================

Fields that a kind does not use are undefined, and so are the bytes of tok_bytes above the count of tok_mask.

A taken word waits in an input register and is written into the next free slot of the window. On the write the
shape of a token starting at every byte of the word is worked out and stored with the byte: the slot and byte
where it ends, and how many further words it reaches into. The shape at byte 15 needs the next word, so it is
written with that word. The read offset then moves by a select of the stored shape, and a token is issued when
every slot it reaches is present. The token's bytes are rotated out of the window at the read offset into a queue
of two tokens, whose head drives the outputs.

==========  ==================================================================
Stage       Work
==========  ==================================================================
t           word transfer into the input register
t+1         written into a free slot, token shapes stored
t+2         token issued into the queue
t+3         tok_valid (earliest)
==========  ==================================================================

With tok_ready high one token is issued a cycle. The input takes 16 bytes a cycle, so tokens longer than 16 bytes
are issued a little slower.

The kind of a token follows from its first four bytes: a nonzero mask gives a data token of 2 plus the mask's
popcount in bytes, a zero mask with a nonzero count a run token, and four zero bytes the end token. After the end
token the unpacker issues nothing more:

=================================================================  =============================================
Condition                                                          Result
=================================================================  =============================================
a nonzero byte between the end token and the end of its word       pad_err
a further word, in the window or taken later, before frame_start   pad_err, the word is dropped
in_end high, the input register empty, and the bytes from the      a fault token (kind 3), then every later word
read offset hold only part of a token (or none, or one byte)       is dropped without pad_err
=================================================================  =============================================

After the end token or the fault in_ready stays high, so the frame can always be drained.

Decoder
-------

``sre_decoder`` gives exactly 512 words for each frame, each paired with one checkpoint word.

=============  =====  =====  ===================================================================================
Port           Dir    Width  Description
=============  =====  =====  ===================================================================================
frame_start    in     1      one-cycle pulse, starts a frame and clears the flags
frame_key      in     1      with frame_start, a key frame decodes against zeros
tok_valid      in     1      token from the unpacker
tok_kind       in     2      0 data, 1 run (tok_count at least 1), 2 end, 3 fault
tok_mask       in     16     data token mask
tok_bytes      in     128    data token bytes, compacted
tok_count      in     16     run length
tok_ready      out    1      the token is taken
ck_valid       in     1      checkpoint word k is offered (in a key frame too)
ck_word        in     128    checkpoint word k, k = 0 to 511 in order
ck_ready       out    1      a decoded word moves to the output register, it takes the checkpoint word
out_valid      out    1      word k is offered, from a register
out_word       out    128    restored word, the checkpoint word (or zero) when out_load is 0
out_load       out    1      1 for a restored word, 0 for a shift only
out_ready      in     1      the word is taken
fmt_err        out    1      sticky until frame_start
done           out    1      one-cycle pulse at the end of the frame
abort          in     1      stop decoding, the rest of the 512 words go out with out_load 0
=============  =====  =====  ===================================================================================

The decoder is idle after reset and after done, and then takes no token. A data token gives one word, a run token
of n gives n zero-delta words, and each word is the delta expanded by the mask, XOR the checkpoint word (or zero in
a key frame). The first split of the expansion is done as the token is taken, and the rest in the next stage.

==========  ===================================================================
Stage       Work
==========  ===================================================================
t           token taken (the first word of a run), first split by the mask
t+1         expansion, XOR with ck_word, needs ck_valid
t+2         out_valid (earliest)
==========  ===================================================================

A run holds the token intake for n cycles. With tok_valid, ck_valid and out_ready high the decoder gives one
word a cycle. ``ck_ready`` does not depend on ``ck_valid``, and a checkpoint word is taken only in a cycle in which
its decoded word moves into the output register. The checkpoint stream is therefore used up at exactly 512 words,
also in a frame that ends early.

=========================================  ===================================================================
Case                                       Result
=========================================  ===================================================================
end token after 512 words                  no error
end token before word 512                  fmt_err, the remaining words have out_load 0
run beyond word 512                        fmt_err, the run is clamped at word 512
data or run token after 512 words          fmt_err, the token is dropped, the decoder waits for the end token
fault token                                fmt_err, the remaining words have out_load 0
abort                                      from the next cycle the remaining words have out_load 0, every
                                           token is dropped, and fmt_err is not set by it
=========================================  ===================================================================

``done`` is high for one cycle, in the cycle after word 511 has left (out_valid and out_ready) once the end token,
a fault or abort has been seen, or in the cycle after that token if it comes later. Tokens after an early end,
a fault or abort are taken and dropped.

Interfaces
----------

The ports are those of the partition's port lists. The rules that the lists leave open are fixed as follows:

- grp_bytes is zero at and above grp_len, and a group with grp_end has grp_len of at least 1 (the encoder gives 4
  or 8). The packer relies on both for its padding and for out_last.
- out_word_done equals out_valid and out_ready.
- The decoder takes a checkpoint word with every output word, including those with out_load 0.
- in_ready of the unpacker is low in the frame_start cycle.

Trial synthesis
---------------

Each module was synthesized alone with the ASAP7 slow-corner RVT and LVT libraries (SS, 0.63 V, 100 C), no SLVT,
registers kept by name, and a clock of 606 ps, which is 60 ps below the 666 ps period. The SDC had 20 ps of setup
uncertainty, 60 ps of input delay and 40 ps of output delay, which stand for registers at the ports. Every module
met 606 ps by the synthesis estimate of the layout, so about 60 ps remain at 666 ps. The same netlists were timed
at 666 ps in OpenSTA, without wire load.

============  =====  =========  ===========================  =====================  ==========================
Module        Cells  Registers  Estimate at 606 ps           Slack at 666 ps, STA   Worst path by the estimate
============  =====  =========  ===========================  =====================  ==========================
sre_encoder   8676   2759       met, 2 ps to spare           +148 ps                delta into the byte counts
sre_packer    5224   1113       met, 1 ps to spare           +178 ps                rotation into rot_write
sre_unpacker  6481   1323       met, 0 ps to spare           +149 ps                token shape into the window
sre_decoder   2240   303        met, 0 ps to spare           +114 ps                expansion into out_word
sre_crc32     1355   65         met, 1 ps to spare           +143 ps                in_word into the data term
============  =====  =========  ===========================  =====================  ==========================

The timing that synthesis reports before any repair, with minimum cell sizes and wires counted by fan-out alone,
was negative at 606 ps by up to about 100 ps, and it is not used as a target. Placement, repair and scan flops were
not part of these runs. The wide selects that fan out to hundreds of multiplexers (packer rotation and output, unpacker read offset,
encoder read pointer) are written as four register copies that each serve a quarter of the bits.

Verification
------------

The unit benches of this datapath check each module against reference models written in the benches. They ran
in the simulator (four states, from reset) and in Verilator (from reset and from random start states):

============================  =================================================================================
Bench                         Cases
============================  =================================================================================
packer                        every held count 0 to 15 (and 32 to 47) with every group length 0 to 22, 4,000
                              random groups, 900 groups of 18 bytes, out_ready always, toggling and 7/8 high
encoder with packer           14 frames of random, incompressible, sparse, all-zero and half-zero words, key
                              and delta, producer latency 4 and 1 to 4, checked word by word with out_last and
                              for buffer overflow
CRC-32                        40 frames of 1 to 578 words against a software CRC-32, the latency of 2 cycles
unpacker                      3-, 4- and 18-byte tokens, runs, the end token and padding, nonzero padding, a
                              further word, truncated and empty frames, a frame without an end token,
                              tok_ready toggling
unpacker with decoder         the above coded from 512-word frames, early end, run past 512, token after 512,
                              fault, abort, key and delta, ck_valid and out_ready toggling
============================  =================================================================================

The rates seen in these benches, from frame_start to the last word out, with every ready high:

==============================================  ==============================================
Frame                                           Cycles
==============================================  ==============================================
encoder, sparse words, a word every cycle       512 words in 524 to 527
encoder, incompressible words                   577 frame words in 601 (word 4 cycles after its
                                                shift) or 592 (1 to 4 cycles)
decoder, 3- and 4-byte tokens                   512 words in 529
decoder, 18-byte tokens                         512 words from 577 frame words in 593
==============================================  ==============================================

A changed line in the packer, the unpacker and the decoder was seen to fail these benches. Gate-level simulation,
equivalence and the whole partition were not run in this datapath's own benches.
