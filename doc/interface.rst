Interface
=========

The snapshot-and-restore engine (SRE) saves and restores the emulated flop state of one quadrant of the
emulation processor. It freezes the emulated clocks, reads 512 Kbit of state through 1,024 readback chains of
512 flops, codes each partition's words against its previous checkpoint and streams the result to the memory
controller as 256-bit beats. A restore takes such a stream back and rebuilds the chains. This document gives what
is seen at the ports and in the registers of the top level (sre_top) and of the lane partition (sre_part).

Parameters
----------

===================  =====  ================================================================
Name                 Value  Meaning
===================  =====  ================================================================
LANES                16     lanes per partition (8 chains each); 8 to 20 are accepted
PARTITIONS           8      partitions (u_part0 to u_part7)
CHAIN_LENGTH         512    flops per readback chain (8,192 / LANES), so words per frame
WORD_BITS            128    bits of a partition word (8 x LANES)
PART_SCAN_CHAINS     8      scan chains inside each partition
TOP_SCAN_CHAINS      16     scan chains of the top's own logic (15 on clk, 1 on pclk)
===================  =====  ================================================================

SRAM width is 4 x LANES and depth 4,096 / LANES, so only LANES = 16 matches the fakeram_256x64 macro of the kit.

Top-level ports
---------------

All ports are active high unless the name ends in ``_n``.

==================  =====  ======  ===========================================================
Port                Dir    Width   Description
==================  =====  ======  ===========================================================
clk                 in     1       engine clock, 1.5 GHz (666 ps)
pclk                in     1       APB clock, 200 MHz, asynchronous to clk
rst_n               in     1       clk domain reset, asynchronous to clk, synchronized inside
prst_n              in     1       pclk domain reset, asynchronous to pclk, synchronized inside
rb_rdata            in     1024    chain tails, bit 128p + 8l + c for partition p, lane l, chain c
rb_wdata            out    1024    chain heads, same numbering
rb_shift            out    128     shift enable, bit 16p + l
rb_load             out    128     head load select, bit 16p + l
mem_wr_valid        out    1       snapshot beat valid
mem_wr_data         out    256     snapshot beat, earlier word in bits 127:0
mem_wr_ready        in     1       memory controller takes the beat
mem_rd_valid        in     1       restore beat valid
mem_rd_data         in     256     restore beat, earlier word in bits 127:0
mem_rd_ready        out    1       engine takes the beat
frz_trig            in     1       snapshot trigger, one request for each cycle that it is high
frz_req             out    1       freeze request to the emulated clocks
frz_ack             in     1       freeze acknowledge
apb_psel            in     1       APB3 select
apb_penable         in     1       APB3 enable
apb_pwrite          in     1       APB3 write
apb_paddr           in     12      APB3 byte address
apb_pwdata          in     32      APB3 write data
apb_prdata          out    32      APB3 read data
apb_pready          out    1       APB3 ready
apb_pslverr         out    1       APB3 error
apb_irq             out    1       interrupt, a level
pwr_snap_en         out    1       enable of the VDD_SNAP regulator
pwr_snap_good       in     1       power-good of the VDD_SNAP regulator, asynchronous
test_mode           in     1       test mode, static in every mode
scan_en             in     1       scan shift enable, low whenever test_mode is low
scan_in             in     80      scan chain inputs, bit 8p + c for partition p chain c, bits 79:64 the top's
scan_out            out    80      scan chain outputs, same numbering
==================  =====  ======  ===========================================================

The ``rb_`` ports are timed on clk with 40% of the period outside the block in each direction, the ``mem_`` ports
with 50%, the ``frz_`` ports with 45%, and the ``apb_`` ports on pclk with 40%. pwr_snap_good, rst_n and prst_n are asynchronous.

Readback lanes
--------------

Lane l of partition p carries chains c = 0 to 7 on rb_rdata[128p + 8l + c] and rb_wdata[128p + 8l + c], and is
controlled by rb_shift[16p + l] and rb_load[16p + l]. rb_rdata shows each chain's tail flop. At a rising edge of
clk that ends a cycle with rb_shift high, every chain of the lane shifts by one toward its tail, and the head flop
takes rb_wdata when rb_load is high and the old tail otherwise. A snapshot therefore leaves the state in place after
512 shifts. Word k of a partition (k = 0 to 511) is the 128-bit value of its rb_rdata in the cycle of its k-th
shift, with bit 8l + c from lane l, chain c. A restore or rollback that drives word k onto rb_wdata with rb_load
high in the cycle of the k-th shift leaves that word as word k of the next snapshot.

A partition drives all 16 of its rb_shift bits alike, and so its rb_load bits. Shifts may stop for any number of
cycles. Every snapshot, restore and rollback that shifts makes exactly 512 shifts in each partition. If a partition
is isolated before its 512th shift, the top makes the remaining shifts itself with rb_load low and rb_wdata zero
(see Loss of SNAP).

Memory port
-----------

Both directions are valid/ready streams of 256-bit beats. A beat transfers in a cycle with valid and ready both
high. Once mem_wr_valid is high it stays high, with mem_wr_data unchanged, until the beat transfers. The engine
may hold mem_rd_ready low for any time, and the memory controller may hold mem_wr_ready low for any time. A beat
carries two 128-bit words, the earlier one in bits 127:0. rst_n low forces mem_wr_valid, mem_rd_ready and frz_req
low within 4 clk cycles, because it acts through its synchronizer. The port has no last or abort signal: the number of beats of a restore is programmed in
RESTORE_BEATS, and a snapshot's beat count is reported in SNAP_BEATS.

Freeze handshake
----------------

frz_req and frz_ack form a four-phase handshake. The engine raises frz_req, waits for frz_ack high, shifts the
chains, waits for its last snapshot beat to transfer (or, for a restore or rollback, for the last shift), lowers
frz_req and waits for frz_ack low before it starts anything else. frz_ack may answer after any number of cycles.
The emulated clocks are stopped while frz_ack is high. A start is accepted only if frz_ack was low in the cycle
before, so after rst_n the engine raises no frz_req while frz_ack is still high from a handshake that the reset
cut. Starts in those cycles are rejected and counted in REJECTED.

frz_trig requests a snapshot in each cycle that it is high. A request is accepted only when SNAP is on (power state
ON), the engine is idle, frz_ack was low in the cycle before, no power-off has been granted and CTRL.TRIG_EN is
set. Every request that is not
accepted increments REJECTED.

Power control
-------------

pwr_snap_en enables the board regulator of VDD_SNAP, and pwr_snap_good is its power-good. pwr_snap_good passes a
two-flop synchronizer, and every rule below uses the synchronized level. The power sequencer follows "VHDL State
Machines", section 5.4.1 (direct-output encoding) and section 5.5 (illegal states), and is designed by the steps
of "Synchronous Sequential Logic Circuits", section 5.2. Its state register holds its outputs as bits of their
own:

=========  ===========  ==========  ========  ==========  ====  ==========================================
State      pwr_snap_en  clamp_open  part_rst  part_clken  tag   Leaves when
=========  ===========  ==========  ========  ==========  ====  ==========================================
OFF        0            0           1         0           0     power-on pending and power-good seen low
RAMP       1            0           1         0           0     power-good high, or RAMP_TIMEOUT expires
RESET      1            0           1         1           0     RESET_CYCLES done, or power-good low
ON         1            1           0         1           0     power-off granted, or power-good low
ISOLATE    1            0           1         0           1     16 cycles done
=========  ===========  ==========  ========  ==========  ====  ==========================================

The codes of the five bits are exactly those of the table, pwr_snap_en being bit 4 and the tag bit 0. Every other code goes to ISOLATE
in the next cycle. The transitions are:

- OFF to RAMP: a power-on command is pending and the synchronized power-good has been low in some cycle since OFF
  was entered. A pending power-on that waits for power-good low longer than RAMP_TIMEOUT cycles is dropped, sets
  STATUS.RAMP_ERR, and the sequencer stays in OFF.
- RAMP to RESET when power-good is high. RAMP lasts at most RAMP_TIMEOUT + 1 cycles, and goes to ISOLATE if
  power-good is still low in the last of them, which sets STATUS.RAMP_ERR. At the pin, power-good must therefore
  rise at most RAMP_TIMEOUT - 2 cycles after pwr_snap_en.
- RESET to ON after RESET_CYCLES cycles with power-good high. RESET to ISOLATE in any cycle with power-good low,
  which sets STATUS.PGOOD_ERR.
- ON to ISOLATE in any cycle with power-good low, which sets STATUS.PGOOD_ERR, or in the cycle after a power-off is
  granted.
- ISOLATE to OFF after 16 cycles.

clamp_open enables the clamps of every SNAP output. part_rst holds the partitions' reset, and part_clken enables
the partitions' clock gates. While test_mode is high the state register and the sequencer's counters hold their
values. Test is entered with SNAP on. After rst_n the sequencer is in OFF.

Start arbitration
-----------------

Snapshot triggers (frz_trig or CMD.SNAPSHOT), CMD.RESTORE, CMD.ROLLBACK and CMD.POWER_OFF are decided by one
arbiter in each cycle. A start is accepted only in power state ON with the engine idle, frz_ack low in the cycle
before, no power-off granted, and for a restore no discard pending. When a start and a pending power-off meet in one cycle, the start is accepted
and the power-off keeps waiting. A power-off is granted in a cycle in which the engine is idle and no start is
accepted. From the cycle in which it is granted, every start is rejected and counted in REJECTED. A power-off
command while the sequencer is not in ON is dropped. A power-on command while the sequencer is not in OFF is
dropped. Only one start is accepted in a cycle, in the order snapshot, restore, rollback; the others in that cycle
are rejected and counted. A start that cannot be accepted (a restore with RESTORE_BEATS 0 or with a discard
pending) does not hold off the next one in that order.

Snapshot stream
---------------

A snapshot is a sequence of 128-bit words, sent two to a beat. It begins with a snapshot header word and continues
in segments. Each segment begins with a frame header word that gives, for each partition, the number of its words
that follow. The counted words follow in rounds. Each round visits partitions 0 to 7 in order and takes one word
from each partition whose count in this segment is not yet used up. A frame header with the final flag ends the
stream. If the stream has an odd number of words, the last beat carries a filler word (all zeros) in bits 255:128.
Each partition's words, taken in order over all segments, form its frame.

Snapshot header (word 0):

========  ==========================================================
Bits      Field
========  ==========================================================
15:0      magic, 16'h5352
23:16     version, 8'h01
31:24     LANES
39:32     PARTITIONS
47:40     key flags, bit p set when partition p codes a key frame
63:48     snapshot number (SEQUENCE)
127:64    zero
========  ==========================================================

Frame header:

========  ==========================================================
Bits      Field
========  ==========================================================
63:0      word counts, bits 8p+7:8p for partition p (0 to 255)
71:64     first flags, bit p set when the segment holds partition p's first word
79:72     last flags, bit p set when the segment holds partition p's trailer
87:80     key flags, bit p set when partition p's frame is a key frame (in every header)
103:88    header number, 0 in the first frame header of the stream, counting up by one
104       final
105       aborted
111:106   zero
127:112   check, 16'hC3A5 XOR the XOR of the seven 16-bit fields of bits 111:0
========  ==========================================================

A frame header without the final flag counts at least one word. The final header counts none, and has no first or
last flag set. The key flags of every header are the inverted CKPT_VALID flags at the accepted start. The engine puts into a
frame header only words that are already complete inside a partition or in
its buffer in the top, so a segment never waits for coding. The order of words follows from the counts alone.

Frame
-----

A partition's frame codes its 512 words d_k = w_k XOR c_k, where w_k is word k read from the chains and c_k is word
k of the checkpoint, or zero in a key frame. Byte i of a word is bits 8i+7:8i. The frame is a byte sequence packed
into words from byte 0 upward, and contains:

1. A token for each word, in order. A word with d_k nonzero gives a data token: the 16-bit mask m of its nonzero
   bytes (bit i set when byte i is nonzero), low byte first, followed by the nonzero bytes in increasing i. A data
   token is 3 to 18 bytes long.
2. A run of n zero words (n at least 1, never split) gives a run token: two zero bytes and n as 16 bits, low byte
   first.
3. After word 511 and its run, if any, the end token: four zero bytes.
4. Zero bytes up to the next word boundary.
5. The trailer word.

Trailer:

========  ==========================================================
Bits      Field
========  ==========================================================
31:0      CRC-32 of all earlier words of the frame
47:32     number of earlier words of the frame
48        key flag
127:49    zero
========  ==========================================================

The CRC-32 is that of IEEE 802.3 (reflected polynomial 32'hEDB88320, initial value 32'hFFFFFFFF, final XOR
32'hFFFFFFFF) over the bytes of the words in stream order, byte 0 of each word first.

A frame is 2 words when nothing changed, 130 words when every word has two nonzero bytes (4:1), and 578 words when
every byte of every word is nonzero.

Checkpoint and frame kinds
--------------------------

Each partition holds a checkpoint of its 512 words and a checkpoint-valid flag. The flag is clear after the
partition's reset, and so after every power-up.

=========================  ====================================================================================
Operation                  Effect in each partition
=========================  ====================================================================================
snapshot                   codes a key frame if the checkpoint is not valid, else a delta frame; the checkpoint
                           becomes the snapshot's state and valid is set
restore of a key frame     word k = d_k; the checkpoint becomes the restored state and valid is set
restore of a delta frame   word k = d_k XOR c_k if valid; refused if not valid
rollback                   drives the checkpoint onto the chains; refused if not valid; the checkpoint is unchanged
=========================  ====================================================================================

A saved state is rebuilt by restoring its key frame and then its delta frames in order. A refused restore or
rollback makes no shift and loads nothing, and sets ERR_PART.REFUSED for that partition, also when a stream error
or a time-out ends the restore. Only a loss of SNAP during the operation makes the top shift such a partition 512
times with rb_load low. A refused restore still accepts and discards every word of its frame. The key flag of a
frame reaches the partition with its first word, and the key flags of later frame headers are not checked.

Restore
-------

CMD.RESTORE reads exactly RESTORE_BEATS beats from mem_rd, starting with the snapshot header. The frame headers'
counts and flags divide the words among the partitions. A partition's frame ends at the word that its last flag
marks, whatever the tokens say. The errors are:

=============  ========================================================================================
Error          Cause
=============  ========================================================================================
FMT (stream)   snapshot header fields 31:0 wrong; frame header check, header number, or zero fields
               wrong; a count beyond the frame; a frame header without the final flag that counts no
               word; the aborted flag on a frame header that is not final; a nonzero filler word; an
               aborted final header; the final header not in the last beat; RESTORE_BEATS used up before
               the final header
FMT (frame)    an end token before word 512 (the rest are shifted with rb_load low); a run beyond word
               512 (clamped); a token after word 512; nonzero padding or a word between the padding and the
               trailer; the trailer before the end token (the rest are shifted with rb_load low); a
               trailer whose count, key flag or zero field is wrong
CRC            the trailer's CRC differs from that of the frame's earlier words
REFUSED        a delta frame while the checkpoint is not valid
TIMEOUT        mem_rd_ready high for TIMEOUT cycles in a row without a beat, while beats remain
=============  ========================================================================================

A final header while a partition's frame has not reached its trailer, first flags that do not mark a partition's
first counted word, a last flag on a zero count and a count for a partition whose frame has ended are stream
format errors. Each flag is judged on its own, so a frame can set both FMT and CRC. A frame cut by a stream error or a time-out
has no trailer, and its CRC is not judged. A restore that ends with any error clears the checkpoint-valid flag of all eight partitions, so recovery starts
again from a key frame. After a stream error or a time-out every partition still busy stops decoding and, unless it
has refused its frame, finishes its 512 shifts with rb_load low. After any error the engine accepts and discards the remaining beats up to
RESTORE_BEATS (STATUS.DISCARD is set meanwhile). frz_req is released when the shifts are done, without waiting for
the discard. A restore requested while the discard is pending is rejected. CMD.CANCEL ends a pending discard.

A restore has one time bound. When the engine restores a stream that it wrote itself, without errors, a partition
whose frame is incompressible (578 words) makes its last shift at most 20 clk cycles after the cycle in which the
memory port accepts the beat that carries its trailer. The bound is the path of the partition's last data word,
which reaches the port no later than the trailer:

=======================================================================  ======
Stage                                                                    Cycles
=======================================================================  ======
beat entry, parse register and word register of the splitter             3
upper word of a beat, routed a cycle after the lower                     1
spine stage of u_part0, u_part1, u_part4 and u_part5                     1
arrival register and FIFO stage register of the partition                2
unpacker input register, window slot and token queue                     3
decoder expansion and output register                                    2
lane queue to rb_shift                                                   2
wait for the bank phase of the shift                                     1
four words queued ahead of the last one, one a cycle into the unpacker   4
18-byte token, taken a cycle late at 16 bytes a cycle                    1
total                                                                    20
=======================================================================  ======

Rollback
--------

CMD.ROLLBACK makes every partition with a valid checkpoint drive its checkpoint onto the lanes with rb_load high,
512 shifts, with no stream. A rollback that any partition refuses ends with STATUS.REFUSED.

Loss of SNAP
------------

If power-good falls during a snapshot, restore or rollback, the sequencer goes to ISOLATE and every SNAP output is
clamped to 0. The top then finishes each partition's shifts up to 512 with rb_load low, so the chains end in place.
A snapshot's open segment is completed with filler words in place of every counted word not yet sent, and a final
header with the aborted flag follows. A frame header that is planned but not yet sent when the loss reaches the
stream is sent as that final header, with its header number. STATUS.ABORTED of a snapshot is set exactly when its
stream ends with the aborted final header, so a loss after the final header has been queued for the memory port
leaves a complete stream, and the snapshot ends with DONE and PGOOD_ERR. An operation has ended once STATUS.DONE
is set, and a loss while the engine then waits for frz_ack low makes no shift and sets PGOOD_ERR alone. The top empties its partition buffers and credits, sets STATUS.ABORTED and
releases frz_req. A restore or rollback so cut ends with STATUS.ABORTED and without a final header check, and a
restore so cut discards its remaining beats as after an error. A
power-off command never cuts an operation, because it is granted only when the engine is idle.

Registers
---------

The registers are 32 bits wide at word addresses on the APB port. Reads of unused bits return 0. An access to an
address not in the table completes with apb_pslverr high, and a write to it has no effect. Every access completes
within 16 pclk cycles of apb_penable.

=======  ==============  ======  ===========================================================================
Address  Name            Access  Fields
=======  ==============  ======  ===========================================================================
0x000    ID              RO      32'h5352_4501
0x004    CTRL            RW      bit 0 TRIG_EN (reset 1), bit 1 IRQ_EN (reset 0)
0x008    CMD             WO      bit 0 SNAPSHOT, 1 RESTORE, 2 ROLLBACK, 3 POWER_ON, 4 POWER_OFF, 5 CANCEL;
                                 reads 0
0x00C    STATUS          RO/W1C  bit 0 BUSY, bits 3:1 POWER (0 OFF, 1 RAMP, 2 RESET, 3 ON, 4 ISOLATE),
                                 bit 4 DISCARD, bit 8 DONE, 9 CRC_ERR, 10 FMT_ERR, 11 REFUSED, 12 TIMEOUT,
                                 13 ABORTED, 14 PGOOD_ERR, 15 RAMP_ERR (bits 15:8 write 1 to clear)
0x010    TIMEOUT         RW      bits 15:0 restore time-out in clk cycles (reset 16'd4096); 0 times out in
                                 the restore's first cycle, and the restore then ends with TIMEOUT
0x014    RAMP_TIMEOUT    RW      bits 23:0 power-good wait in clk cycles (reset 24'd1048575)
0x018    RESET_CYCLES    RW      bits 7:0 cycles of the RESET state (reset 8'd32), at least 8 are used
0x01C    RESTORE_BEATS   RW      bits 15:0 beats of the next restore (reset 0); a restore with 0 is rejected
0x020    REJECTED        RO/WC   bits 15:0 rejected starts, saturating; any write clears it
0x024    SNAP_CYCLES     RO      bits 15:0 cycles from the accepted start to the last beat of the last snapshot,
                                 16'hFFFE for 65,534 cycles or more
0x028    SNAP_BEATS      RO      bits 15:0 beats of the last snapshot
0x02C    SEQUENCE        RO      bits 15:0 number of the next snapshot (0 after rst_n)
0x030    ERR_PART        RO      bits 7:0 CRC, 15:8 FMT (frame), 23:16 REFUSED, one bit a partition, of the
                                 last restore or rollback; one cut by loss of SNAP leaves it unchanged,
                                 unless the cut comes while a restore clears the checkpoint-valid flags
                                 after an error, whose errors then show here and in STATUS beside ABORTED
0x034    CKPT_VALID      RO      bits 7:0 checkpoint-valid flag of each partition
=======  ==============  ======  ===========================================================================

STATUS.DONE is set at the end of every snapshot, restore and rollback, together with any error flag of that
operation. Every snapshot that sends its snapshot header advances SEQUENCE, an aborted one too. SNAP_CYCLES is the
number of clk edges from the cycle in which frz_trig is high at the pin (for CMD.SNAPSHOT, two cycles before the
start is accepted) to the cycle in which the last beat transfers, so it equals the time seen at the ports.
STATUS bits 15:8, REJECTED, SNAP_CYCLES, SNAP_BEATS, SEQUENCE, ERR_PART and CKPT_VALID are held in the clk domain,
read 0 after rst_n and while it is held, and show the clk domain's values within 16 pclk cycles after prst_n. A write to a read-only
register or field has no effect and completes without apb_pslverr. apb_irq is high while CTRL.IRQ_EN is set and any of STATUS bits 15:8 is set. Registers that the clk
domain writes (STATUS, REJECTED, SNAP_CYCLES, SNAP_BEATS, SEQUENCE, ERR_PART, CKPT_VALID) may be read up to 16 pclk
cycles late. A CMD write completes once the clk domain has taken the command, so each command written is seen by
the arbiter exactly once. A CMD write while the clk domain is in reset completes with apb_pslverr high and has no
effect. A CMD write that crosses while rst_n asserts can complete with apb_pslverr although the clk domain took
it, and the reset then cuts its effect. Writes to TIMEOUT, RAMP_TIMEOUT, RESET_CYCLES and RESTORE_BEATS take effect in the clk domain before a later
CMD write completes.

Requests that meet
------------------

==========================================================  ==========================================================
Case                                                        Outcome
==========================================================  ==========================================================
frz_trig and CMD.SNAPSHOT in one cycle                      one snapshot; the other request is counted in REJECTED
a start and a pending power-off in one cycle                the start is accepted, the power-off waits for idle
a start after the power-off was granted                     rejected and counted
CMD.RESTORE while a discard is pending                      rejected and counted
CMD.RESTORE and CMD.CANCEL in one write, discard pending    the discard ends, and the restore is rejected and counted
power-good low in RESET or ON                               ISOLATE, PGOOD_ERR, any operation aborted
STATUS write 1 to clear in the cycle a flag is set          the flag stays set
REJECTED write in the cycle a start is rejected             the register reads 0 or 1 afterwards; the order is free
APB write to CTRL and frz_trig in the same clk cycle        the order is free; the trigger sees the old or new TRIG_EN
a word of the checkpoint read and written in one cycle      never happens: banks alternate by word parity
==========================================================  ==========================================================

Resets
------

Every flop resets synchronously. rst_n and prst_n each pass a two-flop synchronizer in their own domain.

=================  ==========================================================================  ===============
Reset              Effect                                                                      Minimum length
=================  ==========================================================================  ===============
rst_n alone        the clk domain returns to idle and the sequencer to OFF (pwr_snap_en low,    32 clk cycles
                   clamps closed, partitions reset in the following RESET state); an
                   operation in progress ends where it is, the stream is cut without a final
                   header and the chains are left rotated; frz_req, mem_wr_valid and
                   mem_rd_ready fall, and the next start waits for frz_ack low;
                   APB registers keep their values; a CMD write pending in the crossing
                   completes with apb_pslverr high
prst_n alone       APB registers return to their reset values and apb_pready stays low; the     4 pclk cycles
                   clk domain keeps running and takes the reset values of TIMEOUT,
                   RAMP_TIMEOUT, RESET_CYCLES and RESTORE_BEATS; a command not yet taken is
                   dropped
both together      everything above                                                             both lengths
=================  ==========================================================================  ===============

After its reset ends, each port accepts a transfer in the first cycle: an APB access is answered (with wait
states), and frz_trig is judged as in any other cycle (rejected while the sequencer is in OFF). The partitions are
reset by the sequencer in its RESET state, with their clocks running.

Partition ports
---------------

The partition (sre_part) is hardened once and placed eight times. Every output is active high with a safe value of
0, which the top's clamps force while SNAP is not on. rst_n of the partition is a synchronous reset from the top's
sequencer. Each unit of the partition takes it through a register of its own, so the outputs reach their reset
values two clock edges after rst_n falls, and a command is taken from the second cycle after rst_n rises.

==============  =====  ======  ==========================================================================
Port            Dir    Width   Description
==============  =====  ======  ==========================================================================
clk             in     1       gated engine clock
rst_n           in     1       synchronous reset, active low
test_mode       in     1       test mode
scan_en         in     1       scan shift enable
scan_in         in     8       scan chain inputs
scan_out        out    8       scan chain outputs
rb_rdata        in     128     chain tails, bit 8l + c
rb_wdata        out    128     chain heads
rb_shift        out    16      shift enable, all bits alike
rb_load         out    16      head load select, all bits alike
sp_cmd_valid    in     1       command strobe
sp_cmd          in     3       1 SNAPSHOT, 2 RESTORE, 3 ROLLBACK, 4 INVALIDATE, 5 ABORT
sp_out_valid    out    1       snapshot word to the top's buffer
sp_out_data     out    128     snapshot word
sp_out_credit   in     1       one buffer entry freed in the top
sp_out_word     out    1       one more word of the frame is complete inside the partition
sp_out_last     out    1       with sp_out_word, the word is the trailer
sp_in_valid     in     1       restore word
sp_in_data      in     128     restore word
sp_in_first     in     1       with sp_in_valid, the first word of the frame
sp_in_key       in     1       with sp_in_first, the frame is a key frame
sp_in_last      in     1       with sp_in_valid, the trailer
sp_in_credit    out    1       one input entry freed
sp_busy         out    1       a command is in progress
sp_done         out    1       one-cycle pulse at the end of a command
sp_ckpt_valid   out    1       checkpoint-valid flag
sp_err_crc      out    1       CRC error of the last restore, held until the next command
sp_err_fmt      out    1       format error of the last restore, held until the next command
sp_err_refused  out    1       the last restore or rollback was refused, held until the next command
==============  =====  ======  ==========================================================================

SNAPSHOT, RESTORE, ROLLBACK and INVALIDATE are each given by one cycle of sp_cmd_valid, only while sp_busy is low,
and sp_busy is high from the next cycle until the cycle of sp_done. INVALIDATE clears the checkpoint-valid flag.
ABORT may be given in any cycle and never starts a command. From the cycle after RESTORE up to the cycle before
its sp_done, ABORT stops decoding, discards every later word and finishes the 512 shifts with rb_load low, and the
restore then ends with sp_done. At any other time ABORT has no effect. At the start of each command the top sets its credit for the partition's output to 8
(its buffer depth) and for the partition's input to 256 (its FIFO depth), and the partition's FIFO is empty.
sp_out_valid is high only while the partition holds a credit, and sp_in_valid only while the top holds one. Every
complete word is announced once by sp_out_word before or in the cycle it is sent, and is then sent. The top's
lane strip counts rb_shift[0] of each partition. A restore decodes from the word with sp_in_first, whose sp_in_key
gives the kind of the frame, and a word that arrives before it starts no decoding and no shift.
