Top level
=========

The top level (sre_top) contains the eight lane partitions and the logic that joins them to the memory port, the
APB port, the freeze handshake and the VDD_SNAP regulator. It merges the partitions' snapshot words into one
stream of 256-bit beats, splits a restore stream back into the partitions, arbitrates the starts, runs the freeze
handshake and the power sequencer, and clamps every partition output. Its ports are those of the interface
specification (Interface, section Top-level ports).

Structure
---------

==================  ===============  ============================================================================
Instance            Module           Function
==================  ===============  ============================================================================
u_part0 to u_part7  sre_part         lane partitions, with no parameter override
u_clock_gate0 to 7  sre_clock_gate   one clock gate for each partition, enabled by part_clken, test enable scan_en
u_iso0 to u_iso7    sre_iso          AND2 clamps on every partition output, with five copies of clamp_open each
u_spine             sre_spine        one register stage each way for u_part0, u_part1, u_part4 and u_part5
u_merge             sre_merge        partition buffers, word counts, headers, rotation, memory write port
u_split             sre_split        memory read port, header checks, rotation replay, routing under credit
u_freeze            sre_freeze       start arbiter, freeze handshake, partition commands, status flags, REJECTED
u_power_seq         sre_power_seq    power sequencer and the power-good synchronizer
u_lane_finish       sre_lane_finish  shift counters of the lane strip and the finishing shifts
u_cdc               sre_cdc          handshakes between pclk and clk
u_apb_regs          sre_apb_regs     APB3 slave and the registers held on pclk
u_rst_sync          sre_sync         rst_n into clk
u_prst_sync         sre_sync         prst_n into pclk
==================  ===============  ============================================================================

Every input port goes into a flop, and mem_wr_ready into the read pointer and the valid flops of the memory
port's output buffer. No input port reaches a clock gate enable. Every output port comes from a flop, except the
lane ports and mem_wr_data, which is the output buffer's entry at its registered read pointer. rb_wdata, rb_load and the
partitions' scan_out pass only the clamp from the partition's output flop to the pin, and rb_shift passes the
clamp and an OR with the top's finishing shift. rb_rdata goes through buffers alone to the partition's input
flops. Bits 79:64 of scan_out are tied to 0 in the RTL and are driven once the flow stitches the top's own
chains.

Spine
-----

Columns 0 and 1 lie more than 250 um from the east end of the spine, where the merger, splitter and control sit,
so u_spine registers every spine signal of u_part0, u_part1, u_part4 and u_part5 once in each direction. The
other four partitions connect straight, except for their status outputs (sp_done,
sp_ckpt_valid, the three error flags) and sp_in_credit, which are registered at their inner edge because the
control that reads them sits at the east end. The partition reset (the inverted part_rst of the sequencer) takes
the same path as the commands, so the staged partitions leave reset one cycle later. Valid, credit, command and
status bits of the stage reset with rst_n, and data bits have no reset.

Merger
------

Each partition has an eight-word buffer. A word on sp_out_valid is written into the entry at the write pointer,
and each entry has its own clock gate in place of a hold select, which saves the select of 8,192 flops. The
entries are kept as an even and an odd bank with a read pointer each, so that the head word and the word after it
each come from one 4:1 select. Two registers beside each buffer mirror its head word and the word after it, so the
beat select into the output register starts from registers and crosses the merger once. The four words from the
head on are formed from registers every cycle (the mirrors and the two entries after them, or the spine's word
where that entry is written in the same cycle), and the late pop count of the beat only selects which two of
them the mirrors take.

The merger counts the words that each partition has announced on sp_out_word and not yet put into a header. The
announcements are registered once before they are counted. A candidate header is formed every cycle from these
counts, so it lags them by one cycle. Its count for a partition is the announced word count, limited to 255. Its
first flag is set for a partition with words and none in an earlier header, and its last flag for a partition
whose trailer is announced and whose whole count fits. A candidate formed in the cycle of a header commit is
stale and is not used. A frame header is therefore committed at most every second cycle, which costs a cycle only
for segments of one or two words.

The words of the stream are planned one beat ahead. The plan holds the two slots of the next beat, each a data
word of a named partition, the frame or final header, the snapshot header or the filler, together with the
rotation state that follows the beat. A new plan is formed when the planned beat is issued or when no beat is
planned. A header can be planned only once the candidate counts at least one word, or once every partition's
trailer is in a header, which makes it the final header. A beat is issued when its data words are in their
buffers and the skid entry is empty.

==============================  ==========================================================================
Beat                            When
==============================  ==========================================================================
snapshot header, frame header   first beat of the stream
frame header, first word        the segment ended with the previous beat
word, word                      two or more words of the segment remain
word, frame header              one word of the segment remains
final header, filler            the segment ended and every trailer is in a header
word, final header              one word remains and every trailer is in a header
==============================  ==========================================================================

The beat goes into the free entry of a two-entry output buffer at its write pointer. mem_wr_data is the entry at
the registered read pointer, which moves on each transfer, and mem_wr_valid is a flop of its own. mem_wr_ready
reaches only the read pointer and the valid flops, and the issue logic sees the registered state of the buffer
alone, so a beat issues only while an entry is free. Each entry is written in every cycle in which it is free,
and is read only while its valid flop is set. This is the registered ready of the port, and the second entry
keeps the valid/ready rule with it.

A popped entry returns a credit pulse on sp_out_credit one cycle later. Two pops of one partition in a beat send
their credits in two cycles. At every start the buffers are emptied and no credit is held, because the partition
takes its eight credits by itself.

On loss of SNAP the merger flushes its buffers and credits, and every data slot of the rest of the open segment
is sent as a filler word. The next header is the final header with the aborted flag set, and a filler word closes
an odd stream. The merger plans each beat a cycle or more ahead, so a planned header can meet the abort. Such a
header is sent as the aborted final header, with its number, and ends the stream. The merger reports the aborted
flag of the final header that it sent, and STATUS.ABORTED of a snapshot follows that flag. The SNAP_BEATS and
SNAP_CYCLES figures are taken when the beat of the final header transfers. SNAP_CYCLES counts from the cycle in which frz_trig is high at the pin, two cycles before the arbiter accepts the start (for
CMD.SNAPSHOT, from two cycles before the accept).

Rotation
--------

A round visits the partitions 0 to 7 and takes one word from each partition whose count in the segment is not
used up, as the interface specification gives (Interface, section Snapshot stream). The rotation state is the
set of partitions with words left (remaining), the set with two or more left, the set after the last grant in the
current round (after) and the eight counts. A grant is the lowest partition that is in both remaining and after,
or the lowest in remaining once the round is used up. The second grant of a beat is formed in the same way from
the state that the first grant leaves, so the same partition is granted twice when it is the only one left.

This is the top's one-cycle loop. Every value that the loop needs is a register, the flags of the next state are
chosen among values formed from the counts in parallel with the grant, and the plan is one beat ahead of the
issue, so the buffer occupancy and the skid state decide only the issue and never the grant. One word left in the
segment is found beside the grant (remaining has one member, which has one word), not behind it.

Splitter
--------

A beat that transfers on the read port is written into one of two beat entries through a clock gate. mem_rd_ready
is registered and asks for a free entry beyond any beat that may still arrive, and for at least one beat of
RESTORE_BEATS still to be received. The header checks of all four words held are formed in that stage, and the
head beat is then moved into a parse register together with its check results. The parser takes one word in a
cycle, or two data words that go to different partitions.

=============  ================================================================================================
Phase          Work
=============  ================================================================================================
SNAPSHOT       checks bits 31:0 of the snapshot header
HEADER         checks the frame header (check field, zero field, header number, counts, flags) and loads the
               counts, or checks the final header and then the filler and the beat count
DATA           routes each word to the partition that the replayed rotation names, under that partition's credit
FILLER         checks that the word after a final header in the low half is zero and that the beat is the last
DISCARD        takes and drops the remaining beats up to RESTORE_BEATS
=============  ================================================================================================

The rotation is replayed as a queue of the next two grants, refilled from the counts that follow them, so a
routing decision reads only registers. After each frame header the queue is refilled in one idle cycle. Each
routed word is registered in one of two 128-bit word registers, and each partition selects one of them, with
sp_in_first on its first word, sp_in_key from the header's key flag and sp_in_last on the last counted word of a
segment whose last flag it has. Each partition starts a restore with 256 credits.

Any stream format error, a time-out or loss of SNAP ends the parse. The beat in error is dropped by the discard a
cycle later, which keeps the error off the parse register's enable. The time-out counter counts cycles in a row
with mem_rd_ready high and no beat. CMD.CANCEL ends a discard.

Crossings
---------

Every crossing between pclk and clk is a four-phase handshake with data held stable for the whole handshake.
There are no Gray-coded crossings.

=========  ===========  ===================================================================================
Handshake  Direction    Data
=========  ===========  ===================================================================================
transfer   pclk to clk  CMD bits, STATUS bits 15:8 to clear, REJECTED clear, and the whole configuration
                        (CTRL.TRIG_EN, TIMEOUT, RAMP_TIMEOUT, RESET_CYCLES, RESTORE_BEATS)
status     clk to pclk  STATUS, REJECTED, SNAP_CYCLES, SNAP_BEATS, SEQUENCE, ERR_PART, CKPT_VALID
=========  ===========  ===================================================================================

Every APB write of CTRL, CMD, STATUS, TIMEOUT, RAMP_TIMEOUT, RESET_CYCLES, RESTORE_BEATS or REJECTED completes
when the clk domain has taken its transfer, so a command is seen exactly once and the configuration is in place
before a later command. The clk domain takes a request only after it has seen the request low once since its
reset, so no reset creates a command. A transfer that finds the clk domain in reset (its ready flag, synchronized
into pclk, is low) is refused before its request is raised, and a CMD write then completes with apb_pslverr. A
request that is raised and then meets a clk reset ends with apb_pslverr as well. After prst_n and after
the clk domain leaves reset, the pclk side sends one transfer without commands, so the clk copy of the
configuration always equals the APB registers. The status handshake runs without pause, and a round trip takes
about six pclk cycles. Its clk side has no reset, so it goes on copying while rst_n holds the clk registers at
their reset values, and rst_n never changes the held word while the pclk side may take it. The loop starts from
the pclk side's reset. An assertion in the RTL reports a held word that changes while its acknowledge is high.

APB accesses are registered at the pins, so every access has one wait state, and the cycle after each response is
ignored because the input registers still hold that access. A crossing write takes about five pclk cycles.

Freeze and arbitration
----------------------

frz_ack is registered at its pin. frz_trig passes two flops without reset before the arbiter, so that a trigger
in the first cycle after rst_n rises at the pin is still judged (and rejected, with the sequencer in OFF) once the
synchronized reset has ended. The arbiter decides in each cycle, as the interface specification gives (Interface, sections Start arbitration and Requests that meet). A start needs the sequencer
in ON, the freeze controller idle, the registered frz_ack low, no power-off granted, and for a restore no discard
pending and a nonzero RESTORE_BEATS. The frz_ack term matters only after rst_n, which can cut a handshake whose
acknowledge is still high. A pending power-off is granted only in an idle cycle that accepts no start. The number of rejected
requests of a cycle is registered and added to REJECTED in the next cycle.

==========  =======================================================================================
Phase       Work
==========  =======================================================================================
IDLE        accepts a start, raises frz_req, starts the merger for a snapshot
REQUEST     waits for frz_ack, then sends the command to all eight partitions and starts the splitter
RUN         waits for the end (see below), sends ABORT to every partition whose sp_done it has not seen
            after a stream error or a time-out, and captures ERR_PART
INVALIDATE  after a restore with any error, sends INVALIDATE to all eight partitions and waits for them
RELEASE     lowers frz_req, sets STATUS.DONE and the error flags, and waits for frz_ack low
==========  =======================================================================================

A snapshot ends when the beat of the final header has transferred and every partition has pulsed sp_done. A
restore ends when every partition has pulsed sp_done and the splitter has ended its parse. A rollback ends when
every partition has pulsed sp_done. After loss of SNAP the operation ends when every lane has made its 512 shifts
and, for a snapshot, the final header has transferred, in RUN and in INVALIDATE alike, so frz_req falls only after
the last finishing shift. A loss that reaches the freeze controller in the cycle in which the operation ends, or in
RELEASE, aborts nothing, because the operation has ended there. The view of sp_done is one or two cycles old, so an ABORT can reach a partition that has just ended,
which ignores it. sp_busy is not read in the top. SEQUENCE counts up at each accepted snapshot, and the
snapshot header carries the value before the count.

Power sequencer
---------------

The sequencer follows "VHDL State Machines", section 5.4.1 (direct-output encoding) and section 5.5 (illegal
states). Its design took the steps of "Synchronous Sequential Logic Circuits", section 5.2: the states and
transitions of the interface specification (Interface, section Power control) form the primitive state table,
which has no equivalent states, because every pair differs in its outputs or in its exits. The codes are the
outputs themselves, and the tag bit tells ISOLATE from RAMP. The state register is u_power_seq.state_q.

=========  ======  ==========================  ==============================================
State      Code    Counter loaded on entry     Leaves when
=========  ======  ==========================  ==============================================
OFF        00100   RAMP_TIMEOUT (on POWER_ON)  power-on pending and power-good seen low
RAMP       10100   RAMP_TIMEOUT                power-good high, or the counter expires
RESET      10110   RESET_CYCLES - 1            power-good low, or the counter expires
ON         11010   none                        power-good low, or a power-off granted in the
                                                       cycle before
ISOLATE    10101   15                          the counter expires
=========  ======  ==========================  ==============================================

The code bits are, from bit 4 down, pwr_snap_en, clamp_open, part_rst, part_clken and tag. Every other code goes
to ISOLATE in the next cycle. One down-counter times every state, and its expiry flag is registered a cycle
ahead, so the next-state logic sees a flag and never a wide compare. The power-off grant is registered too, so
that the arbiter's decision stays off the paths of the enable copies across the die (run T23). RESET_CYCLES below
8 counts as 8. While
test_mode is high the state, the counter, the expiry flag, the registered grant and the pending and seen-low
flags hold, and rst_n is
ignored, so that scan capture cannot move the rail enable or the clamps. pwr_snap_good passes u_pgood_sync.

Clamps and lane strip
---------------------

Each sre_iso holds five copies of clamp_open, loaded every cycle from the sequencer's next clamp bit
(clamp_open_next), so they switch at the same edge as its state register. The four
bits of open_q drive the clamps of four lanes each on the outer edge (rb_wdata, rb_shift and rb_load, and
scan_out with the first group), 40 or 48 clamps a copy, and open_spine_q drives the 138 clamps of the spine
outputs on the inner edge. One register could not reach the 2,448 clamps across the die in a cycle. Nothing in the
top reads sp_busy, so synthesis removes its clamp. No partition
output passes in the cycle after SNAP leaves ON. The top's UPF names these copies as the isolation signals of its
clamp strategies, five for each partition. Like the sequencer's registers they stay out of the scan chains.

u_lane_finish counts the shifts of each partition. The clamped rb_shift[16p] is registered beside the clamp and
counted a cycle later, and the top's own finishing shift is counted in the cycle it is made. After loss of SNAP in an operation whose command was sent, every partition below 512 shifts gets one
finishing shift a cycle with rb_load and rb_wdata clamped to 0. The eight counts are reduced to one registered
flag before it travels to u_freeze.

Resets
------

rst_n and prst_n each pass a two-flop synchronizer without reset. Every flop of the top resets synchronously, or
has no reset where it holds data only. rst_n takes mem_wr_valid, mem_rd_ready and frz_req low at the third clk
edge after it falls. The merger and splitter start every operation from an empty state, so a reset in the middle
of an operation leaves nothing behind in them.

Cycle budgets as built
----------------------

The latencies below are counted from the RTL. The snapshot figures come from the top's development testbench in
the simulator, with a behavioural stand-in for sre_part that makes its first shift about three cycles after the
command, announces word j of an F-word frame 12 cycles after shift 512(j + 1)/F (the trailer 14 cycles after the
last shift), sends each announced word as soon as it holds a credit, and uses a credit in the cycle after it
arrives. They are estimates until the testbench of the repository measures them with the real partition.

===========================================================  ==================  =================================
Path                                                         Cycles              Condition
===========================================================  ==================  =================================
frz_trig at the pin to the accepted start                    2
accepted start to frz_req                                    1
frz_ack at the pin to sp_cmd_valid at the partition pin      2 (u_part2, 3, 6,   the input register and the
                                                             7) or 3 (others)    command register, plus the spine
accepted start to sp_cmd_valid at the partition pin          5 or 6              frz_ack 2 cycles after frz_req
accepted start to the first shift                            7 (u_part2, 3, 6,   the partition's first shift 2
                                                             7) or 8 (others)    cycles after sp_cmd_valid
word at the partition pin to mem_wr_data                     2 (u_part2, 3, 6,   announced 2 or more cycles before,
                                                             7) or 3 (others)    port ready
word announced and sent in one cycle to mem_wr_data          5 or 6              when its header is still to come
buffer pop to the credit at the partition pin                1 or 2
pop to the next pop of that entry's word, with the stand-in  4 or 6              8 entries, one word a cycle holds
===========================================================  ==================  =================================

=========================================  ============  ==========  =============
Snapshot with the stand-in                 SNAP_CYCLES   SNAP_BEATS  Headers
=========================================  ============  ==========  =============
every partition 130 words (4:1)            570           541         40
every partition 578 words                  2,343         2,317       8
u_part0 578 words, the others 2            609           415         236
u_part3 578 words, the others 2            606           441         288
=========================================  ============  ==========  =============

The header count includes the final header. With the partition's own RTL in place of the stand-in (and a
behavioural model of fakeram_256x64 that replaces the written word), a snapshot of a 4:1 state took 569 cycles,
a delta snapshot of one changed bit in each partition 545, and a restore of the 4:1 key stream
put every chain back in its saved state. Against the limits of 600 and 2,400 cycles the margins are 30 and 57
cycles. One partition alone sends about one word a cycle, so the credit loop fits in the eight entries also
through the spine stage. A dense partition alone makes many short segments, because each header counts only the
words announced so far, but the port has room for them. A restore of a 772-beat stream with mixed frame sizes
took about 1,300 cycles with the memory offering a beat in two cycles of three.

Trial synthesis
---------------

sre_top was synthesized with sre_part as a black box, the RVT and LVT cells of the slow corner, scan flops and
the 4x flip-flop excluded, registers kept by name, and clk at 666 ps with 20 ps of uncertainty and the port delays
of the interface specification.

=======================================  ============  ==========  ==========================================
Run                                      Cells         Registers   Worst path by the synthesis estimate
=======================================  ============  ==========  ==========================================
every path timed                         42,390        14,764      -27 ps, u_iso5.open_q[0] to rb_shift[80]
clamp enables held (func mode)           42,657        14,764      0 ps, u_split.select_q to sp_in_data of u_part7
=======================================  ============  ==========  ==========================================

The plan gives 30,000 cells and the limit is 60,000. The second run holds the sequencer's state register and the
clamp enable copies, as the func mode's open clamps would allow. The clamp enables are still timed in the layout,
because a clamp that closes late at the change from ON to ISOLATE could let a partition's shift through, so both
rows count. The path from a lane clamp enable copy through its clamp and the rb_shift OR to the pin came out
between -33 and +5 ps in runs of nearly the same RTL, and it depends on placing each copy beside its four lanes.
The output ports behind their own flops are within a few picoseconds as well, because the clock tree's insertion
delay leaves them about 95 ps inside the block, and mem_wr_valid and mem_rd_ready have port flops of their own for
that reason. The next paths are the splitter's word select into the partitions without a spine stage (a 2:1
select behind the word registers), the buffer mirrors, and the rotation loops of the splitter and the merger.
Placement, the clock tree and the partition's own timing arcs were not part of these runs.

The clock gates of the data registers stay open in reset, so that these registers load the closed clamps' zeros
(the splitter's beat entries load mem_rd_data) and none keeps its power-up value.
