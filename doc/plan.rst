Plan
====

The snapshot-and-restore engine (SRE) of one quadrant of the emulation processor freezes the emulated clocks,
reads the quadrant's 512 Kbit of flop state through 1,024 readback chains of 512 flops, codes it against the
previous checkpoint and streams it to the memory controller. A restore sends such a stream back into the chains,
and a rollback drives the last checkpoint back onto them without any stream. The engine is built in ASAP7 for
1.5 GHz. What is seen at its ports and registers is specified in the interface specification. This document gives
the structure behind it, its throughput and latency, its floorplan, clocking, power and test.

Every figure in this document is a plan estimate. No layout or synthesis result exists yet. Measured figures will
be recorded in runs/ and in the README, each with the run that made it.

Design
------

The engine is built at two levels. The lane partition is hardened once and placed eight times, and the top
contains everything else.

==========  ===================  ======  ========  ====================================================
Level       Instances            Domain  Rail      Contents
==========  ===================  ======  ========  ====================================================
sre_part    u_part0 to u_part7   SNAP    VDD_SNAP  16 lanes of 8 chains, checkpoint, encoder, packer,
                                                   CRC, output and input FIFO, unpacker, decoder
sre_top     one                  TOP     VDD       spine, merger, splitter, APB registers, freeze
                                                   controller, power sequencer, clamps, lane strips
==========  ===================  ======  ========  ====================================================

VSS is common to both domains. A board regulator drops VDD_SNAP between checkpoint series. Both rails run at the
kit's single supply voltage, so no level shifters are needed.

===========  ============  =====================================================================
Clock        Frequency     Reaches
===========  ============  =====================================================================
clk          1.5 GHz       every partition (through its own clock gate) and the top, except the
                           APB registers
pclk         200 MHz       the APB registers, asynchronous to clk
===========  ============  =====================================================================

Commands, register values, flag clears and status cross between pclk and clk by handshakes with held data (sre_cdc). The resets
rst_n and prst_n, and pwr_snap_good, enter through two-flop synchronizers (sre_sync).

=========  ========================  ==================================================================
Mode       Levels                    Condition
=========  ========================  ==================================================================
func       sre_top, sre_part         SNAP on, clamps open, clk at 666 ps
snapoff    sre_top                   SNAP off, every SNAP output clamped to 0
shift      sre_top, sre_part         test_mode and scan_en high, clk and pclk at 200 MHz, SNAP on
=========  ========================  ==================================================================

Snapshot data path
------------------

A snapshot word passes these units in the partition:

==============  ==========================================================================================
Unit            Function
==============  ==========================================================================================
sre_lane_io     registers rb_rdata, drives rb_shift, rb_load and rb_wdata from registers, and holds the
                shift while the encoder is full
sre_ckpt        four SRAMs as two banks by word parity (bank A even words, bank B odd), two SRAMs side by
                side for 128 bits, and the checkpoint-valid flag
sre_encoder     XOR with the checkpoint word (zero for a key frame), zero-byte mask, byte compaction,
                zero-run count
sre_packer      three-word (384-bit) assembly register with a byte offset modulo 48, one 128-bit word out
                a cycle
sre_crc32       CRC-32 over the frame's words, shared by both directions
sre_fifo        the other two SRAMs side by side, 256 words of 128 bits, with a cut-through path to the
                spine and the credit interface to the top
sre_part_ctrl   commands, status and sequencing
==============  ==========================================================================================

In every shift cycle one checkpoint bank reads word k and the other writes back word k - d, where the distance d
is odd, so no bank is read and written in the same cycle. A stall holds both banks, which keeps d odd, also across
back-to-back frames.

The packer accepts a token while the bytes held and the token fit in 48 bytes. The largest case is a 15-byte
remainder and an 18-byte token, 33 bytes over three words, which sets the register at three words. The packer's
one-cycle loop is the offset add and the wrap select. The rotation of a token into place is computed a stage
ahead, so only a 6-bit add, a compare and a 384-bit OR close in one cycle. The CRC's data term is pipelined ahead
of its 32-bit state loop.

The FIFO is single-port, so a word that is written and later read costs two accesses. While the FIFO is empty and
the top has credit, a finished word bypasses it and goes straight to sp_out_data. A partition that codes densely
can therefore send nearly one word a cycle, and the FIFO takes only what the top cannot accept.

In the top, each partition's words arrive in an eight-word buffer under credit (sre_merge). The merger builds each
frame header from words that are already complete, either in a partition (announced by sp_out_word) or in its
buffer, and then sends those words in the rotation that the interface specification gives in its section Snapshot
stream. One partition supplies up to one word a cycle, so two partitions keep the port full. The rotation grant of
the next two words and the buffer pops under the memory port's registered ready are the top's one-cycle loop.
sre_spine adds one register stage for the partitions of columns 0 and 1, so that no hop is longer than about
250 um.

Restore data path
-----------------

The splitter (sre_split) parses the snapshot header and each frame header, replays the rotation from the counts
and sends each word to its partition under credit. The partition's two FIFO SRAMs then form its 256-word input
FIFO.

=============  ==========================================================================================
Unit           Function
=============  ==========================================================================================
sre_unpacker   token extraction from a three-word window
sre_decoder    byte expansion by mask, run expansion, XOR with the checkpoint or with zero for a key frame
=============  ==========================================================================================

The unpacker cannot know a token's length before it has the mask. It therefore computes the length of a token
starting at each byte position of the window one stage ahead, and its one-cycle loop is a select among those
lengths and the add. Each restored word is driven onto rb_wdata with rb_load high in the cycle of its shift and is
written back as the new checkpoint word.

A frame is larger than the FIFO, so its CRC arrives after its words have been loaded. A CRC or format error
therefore leaves the chains partly restored. The error handling of the interface specification (sections Restore
and Checkpoint and frame kinds) then clears checkpoint valid in every partition, so that recovery starts from a
key frame. Restore has no cycle target. Its rate is bounded by the same widths as the snapshot's.

Throughput
----------

A word is 16 bytes. A data token takes the 2-byte mask and one byte for each nonzero byte, a run takes 4 bytes,
and the end token 4 bytes. The frame is padded to a whole word and closed by the trailer.

====================  ====================  =============  ========================
Content of the delta  Token bytes           Padded words   Frame words with trailer
====================  ====================  =============  ========================
nothing changed       4 + 4 = 8             1              2
4:1 (2 bytes a word)  512 x 4 + 4 = 2,052   129            130
incompressible        512 x 18 + 4 = 9,220  577            578
====================  ====================  =============  ========================

At 4:1 the eight frames hold 1,040 words and are produced over 512 shift cycles, about 2.03 words a cycle, which
is just above the port's two words a cycle. The port therefore sets the end of the snapshot. While production
matches the port's rate, each segment is one word longer than the one before (its header is sent while one more
word is completed), so about 45 segments carry the 1,040 words (1 + 2 + ... + 45 = 1,035) and, with the final
header, the stream carries about 46 frame header words. In the incompressible case every frame needs at least
three segments, because a count holds at most 255 words, and short segments at the start add a few more. About 16
header words (8 beats) are allowed.

The snapshot cycle count runs from the accepted trigger to the last beat, with the memory port always ready. The
cycle budgets in the next section give the start-up term.

==============================================  ===========  ===============
Term                                            4:1          Incompressible
==============================================  ===========  ===============
trigger accepted to first shift                 10           10
first shift to first beat (12 + 6)              18           18
frame words, two a beat                         520          2,312
snapshot header, frame headers, filler          24           9
total                                           572          2,349
target                                          600          2,400
==============================================  ===========  ===============

The snapshot header and the 46 header words at 4:1 make 1,087 words with the frame words, or 544 beats with the
filler. The readback ends earlier. The last trailer reaches mem_wr_data 10 + 512 + 16 + 6 = 544 cycles after the
accepted trigger, so the readback never sets the end. The margins are thin at both points (28 and 51 cycles),
which is why the partition and spine latencies carry budgets of their own.

Throughput condition
~~~~~~~~~~~~~~~~~~~~

A snapshot meets 600 cycles when the delta of every partition codes 4:1 or better and is spread evenly over its
words. Two limits remain, and both follow from widths that the requirements fix:

- A partition's spine bus carries one 128-bit word a cycle. One incompressible partition alone needs at least 578
  cycles of transfer, so the snapshot takes at least 10 + 12 + 578 + 6 = 606 cycles even if the other seven
  partitions are unchanged (2 words each, about 6.9:1 over the snapshot).
- The port drains 256 bits a cycle. Coded words that all come late cannot be sent early. When only the last 128
  words of every partition change, with eight nonzero bytes each, a frame is 82 words (4 + 128 x 10 + 4 = 1,288
  bytes, about 6.2:1), and the 656 frame words start after shift 384. With 328 beats of frame words and about 4
  beats of headers, the snapshot takes about 10 + 384 + 18 + 328 + 4 = 744 cycles.

Cycle budgets
-------------

===========================================================  ======  ==============================================
Path                                                         Cycles  Condition
===========================================================  ======  ==============================================
trigger accepted to first shift                              10      frz_ack answers 2 cycles after frz_req
frz_req to frz_ack (environment)                             2       assumed for the estimate, and any delay is
                                                                     legal
partition, sp_cmd_valid to first rb_shift                    3
partition, a shift to the word it completes on sp_out_data   12      the partition holds a credit
partition, last shift to trailer on sp_out_data              16      the partition holds a credit
top, partition pin to mem_wr_data                            6       mem_wr_ready high
===========================================================  ======  ==============================================

The 10 cycles from the accepted trigger divide into 1 cycle for the frz_req register, 2 cycles for frz_ack, 1
cycle for the frz_ack input register, 1 cycle for the command register, 1 cycle in the spine stage and 3 cycles in
the partition, 9 in all with one spare. The budgets add up to the estimates of the previous section. The first
beat leaves 10 + 12 + 6 cycles after the accepted trigger and is followed by one beat a cycle, and the last
trailer reaches the port 10 + 512 + 16 + 6 cycles after it.

Floorplan
---------

The partitions sit in two rows of four with the spine between them. Row N holds u_part0 to u_part3 from west to
east, and row S holds u_part4 to u_part7, mirrored about the x axis. Readback lanes enter each partition on its
outer edge, and its spine port is on its inner edge. The memory port, APB and clk are on the top's east edge.

Partition
~~~~~~~~~

The partition area follows from 63% starting utilization, counting cells, taps and macros. The plan's first
estimate was 35,000 cells in about 4,000 um2. The first synthesis of the full partition gave 31,468 cells in
4,816 um2, close to the count but 20% over the area, so the area estimate is corrected and the lane count stays
at 16. The figures below are those of the complete RTL (runs, partition run 10).

=====================================  =============================================
Item                                   Value
=====================================  =============================================
standard cells (35,734)                about 5,360 um2
scan flops in place of plain flops     about 640 um2
SRAMs (6 x 16.72 x 42.0 um)            4,213 um2
taps                                   about 60 um2
core area at 63% (10,260 / 0.63)       about 16,290 um2
core                                   100 x 163 um
block, 2.2 um margin on each side      about 104 x 167 um
=====================================  =============================================

The width stays at 100 um, which the two SRAM columns and the lane pins between them set, so the height follows
from the area. At 163 um the floorplan starts at 63.0%.

The six SRAMs stand in two columns of three, on the west and east edges of the core. Three macros of 42 um take
126 um of the 163 um column, and the rest is full-width rows under the FIFO SRAMs. The west column serves bits
63:0 and the east column bits 127:64. In each column the two checkpoint SRAMs sit toward the outer edge and the FIFO SRAM toward the inner edge,
with their pins (all on the macro's west edge, on M4) facing the logic. The west column is therefore flipped about
the y axis. Between the columns 100 - 2 x 16.72 = 66.6 um remain for logic and pins.

The SRAMs block M1 to M4, so a pin above them could not turn toward the logic. The pins are therefore placed on M5
along the 66 um between the columns.

======  ============================================================  ====  ======  ========  =========
Edge    Signals                                                       Pins  Length  Pitch     M5 tracks
======  ============================================================  ====  ======  ========  =========
outer   rb_rdata, rb_wdata, rb_shift, rb_load                         288   66 um   0.229 um  4.8
inner   ``sp_`` ports (274), clk, rst_n, test_mode, scan_en,          294   66 um   0.224 um  4.7
        scan_in, scan_out
======  ============================================================  ====  ======  ========  =========

The M5 pitch is 0.048 um, so each pin has between four and five tracks, which leaves room for the M5 straps. Lane
bits 63:0 are on the west half of the outer edge and 127:64 on the east half, matching the SRAM columns. The clk
pin sits at the middle of the inner edge.

Spine
~~~~~

The spine height is set by the wires that run along it. West of the last column they come from the six partitions
of columns 0 to 2, each with 291 signal pins on its inner edge besides clk, so about 1,750 signals run east and
west. They use M4 and M6, the horizontal layers above the cell rows, at 60% of their tracks.

======================================  ==================================
Quantity                                Value
======================================  ==================================
M4 tracks (pitch 0.048 um)              20.8 per um
M6 tracks (pitch 0.064 um)              15.6 per um
both layers at 60%                      21.9 signals per um
spine height (1,750 / 21.9)             80 um
======================================  ==================================

Routing over the partitions on M6 between their straps may shrink the spine. Global routing decides. The spine
contains the spine registers, the merger and the splitter, and at its east end the APB registers, the freeze
controller and the power sequencer.

Die
~~~

===========  ==============================================================  ==========
Direction    Sum                                                             Size
===========  ==============================================================  ==========
x            west margin 10 + 4 partitions of 104 + 3 channels of 10         about 473 um
             + east margin 15
y            2 lane strips of 8 + 2 partitions of 167 + spine of 80          about 430 um
===========  ==============================================================  ==========

The die is about 473 x 430 um. The taller partition of the corrected area estimate adds 66 um to the height and
keeps the spine's length.

================  =========  ==============================================================================
Region            Size       Contents
================  =========  ==============================================================================
channels          10 um      top rows and power between neighbouring partitions (at most 12 um)
east margin       15 um      pin escape of the memory port, APB, freeze, power, reset and test pins
lane strips       8 um       top rows on the north and south edges with the lane input buffers and the
                             clamps of rb_wdata, rb_shift and rb_load, and the shift counters
================  =========  ==============================================================================

The memory port pins lie on the east edge within the spine's span, and the APB, freeze, power, reset and test pins
above and below it. Each partition's lane pins lie on the die's outer edge over that partition, on M5 or M7.

=========  ==========================  ====================================================================
Level      Signal layers               Power
=========  ==========================  ====================================================================
sre_part   M1 to M5                    VDD_SNAP and VSS straps on M5 and M6, with the M6 straps as block pins
sre_top    M1 to M7                    VDD over its own rows and VDD_SNAP over the partitions on M7, and
                                       both rails on M8 and M9 under the bumps
=========  ==========================  ====================================================================

Clocking
--------

clk enters at the middle of the east edge. A trunk on M6 and M7, at double width, runs about 240 um west to the
centre of the spine. An H-tree then splits to the midpoints of the column pairs (about 115 um), to the centre of
each partition (about 57 um) and to its clock pin at the middle of its inner edge (about 40 um). Every partition
pin is therefore about 450 um of wire from the clk pin, and the H-tree keeps the eight paths equal. The top's leaf
clusters hang on the same tree at matched depth. Each partition's own tree is built at its level.

=========================================  =========
Segment of the insertion delay             Budget
=========================================  =========
clk pin to a partition clock pin (top)     320 ps
partition clock pin to a flop or SRAM      240 ps
margin                                     80 ps
limit, clk pin to any flop or SRAM         640 ps
=========================================  =========

The top's own flops are balanced to the mean arrival of the partitions' flops, about 560 ps, and must lie within
the span of the partitions' registers, so they add nothing to the skew.

==================================================  =============
Term of the skew                                    Budget
==================================================  =============
registers inside a partition                        40 ps
the eight partition clock pins                      30 ps
SRAM clock pins ahead of their partition's tree     30 to 50 ps
sum                                                 100 to 120 ps
limit                                               120 ps
==================================================  =============

The SRAM clock pins are taken off the macro tree and hung on the register tree 30 to 50 ps early. The early clock
gives most of the 50 ps SRAM hold time at the macro inputs without rows of delay cells, and hold buffers give the
rest. The offset counts in the skew, and with it at 50 ps every term is at its limit, so none can grow.

Registers on port paths must lie within 30 ps of their level's mean arrival. pclk has its own small tree at the
east end of the spine.

Clock gates
~~~~~~~~~~~

Every clock gate (sre_clock_gate, an ICG with its test enable on scan_en) takes its enable from registers of its
own clock and is placed at the middle of the registers that it drives, so that no register of the design needs
an early clock and the skew budget above holds for every flop and SRAM. The tree behind a gate is 80 to 125 ps
deep, so the gate itself is clocked that much ahead of its registers, and its enable path is that much shorter
than a register's. No input port reaches a gate enable in the same cycle, because an input's budget counts from
the registers' mean arrival and not from the early gate.

The top gates each partition's clock with its own clock gate beside the partition's clock pin. Each gate has its
own enable register (part_clken_q[p]) beside it. The copies load the sequencer's next part_clken bit, which is
the bit that the sequencer's state register takes at the same edge (part_clken, bit 1 of the state code), so
every copy equals the state's part_clken from the first clock edge on. As in the state register, test mode comes
first: with test_mode high a copy loads the state's held bit, and otherwise the reset's 0 while the synchronized
rst_n is low. Like the clamp enable copies they stay out of the scan chains, so scan capture never changes them.
The partition gates are the exception to the rule above: each stands beside its partition's clock pin with the
partition's whole tree behind it, and its copy hangs on the top's balanced tree, not on the gate's branch. The
copy's path from the sequencer's next-state logic at the east end of the spine runs up to about 400 um to the
gates of column 0 in one cycle, which the layout's timing closes (it is not pipelined, because a late copy would
open the partition clock a cycle after the state).

Every gate of the top is open while the synchronized rst_n is low, so that no data register behind a gate keeps
an unknown value after reset. scan_en reaches the test enable of every gate. It is held low in the func and
snapoff modes and timed in the shift mode.

The memory port's write side ends in a buffer of two entries. mem_wr_ready reaches only the read pointer and
the valid flops, and mem_wr_data is the entry at the registered read pointer, so no gate enable and no data
select sees the port, and the one-cycle issue loop reaches only the valid flops and the write pointer. Each
entry's gate opens in every cycle in which the entry is free, from its valid flop alone. A value written without
a beat is never read, because only a beat issued into the entry sets its valid flop, in a cycle in which the
entry is written. A beat is issued only while an entry is free, and never into the entry that transfers in that
cycle. The engine sees each transfer one edge late, so the snapshot's cycle count is taken back by one at the last
transfer. The splitter's two beat
registers are gated on its registered ready and write pointer alone, besides the reset that opens every gate. The registered ready is set only when the
entry count after the cycle's transfer and pop is at most one, so while it is set the entry at the write pointer
holds no beat, a cycle without mem_rd_valid only writes it again, and an entry is read only after the write
pointer has passed it with a beat.

Power
-----

The static IR limit is 3% on each of VDD and VDD_SNAP at 1.25 times the power of a full-rate snapshot that codes
4:1, with each SRAM at 3 mW as if accessed every cycle. Drop scales with current, and sign-off measures at the
workload's own power, so each rail is held to 3% / 1.25 = 2.4% at that power. The drops of the two levels add.

============================================================  ========
Share of the IR drop at workload power                        Limit
============================================================  ========
sre_part, from its pins to its cells                          0.4%
sre_top, from the bumps to the partition pins and its cells   2.0%
total                                                         2.4%
============================================================  ========

Bumps are on a 50 um pitch, VDD_SNAP and VSS over the partitions and VDD and VSS over the spine. A partition of
104 x 167 um lies under about 7 bump sites, so about 4.5 VDD_SNAP bumps feed it (36 of the 81 bumps). About
10 mW for each VDD_SNAP bump then stands for about 45 mW a partition, 18 mW of it in its six SRAMs. The top's share is the hard one. It
needs wide M8 and M9 under every bump and feed points over the whole bump pad. An early IR run on the top's grid
alone, with the partitions at their estimated power and the SRAMs at 3 mW, checks the grid before placement.

Power intent
------------

The UPF names the domains TOP (VDD) and SNAP (VDD_SNAP), the supplies and the clamp strategy. Every signal that
leaves SNAP passes a clamp in the top (sre_iso), an AND2 of ordinary kit cells, enabled by one of the registered copies
of clamp_open in that partition's sre_iso, which load the next value of the sequencer's clamp_open bit. A closed clamp drives 0, the safe value of every partition output. The
clamps are instantiated in the RTL, so no isolation cell is inserted by the flow. Each rb_shift port is the
clamped partition output ORed with the lane strip's finishing shift.

The power sequencer (sre_power_seq) follows "VHDL State Machines", section 5.4.1 (direct-output encoding) and
section 5.5 (illegal states), and is designed by the steps of "Synchronous Sequential Logic Circuits", section
5.2. Its outputs are bits of its state register, so pwr_snap_en, clamp_open, part_rst and part_clken cannot
glitch, and every unused code goes to ISOLATE. The states and transitions are given in the interface
specification, section Power control. The partitions are reset synchronously in the RESET state with their clocks
running, and their clock gates are closed in OFF, RAMP and ISOLATE.

Test
----

===================  ======  =====  ====================================
Level                Chains  Clock  Flops per chain
===================  ======  =====  ====================================
sre_part             8       clk    about 1,100
sre_top              15      clk    about 1,000
sre_top              1       pclk   the pclk flops   
===================  ======  =====  ====================================

Every chain stays inside one domain and one clock, so no chain crosses the SNAP boundary. No chain begins or ends
at the first stage of a synchronizer. The sequencer's state and counter registers, the reset synchronizer, the
clamp enable copies and the partition clock enable copies are left out of the chains, so that shift never moves
the rail enable, the clamps or the partition clocks. The sequencer also holds while
test_mode is high, and test is entered with SNAP on. The ASAP7 scan flop has only a QN output, so the chains
invert, and the scan shift simulation expects the inversion of each chain. Every flop resets synchronously because
the kit's scan flops have no asynchronous reset.

Sizes
-----

==========  =============  ============  ========================================
Level       Planned cells  Cells limit   First synthesis, latest synthesis
==========  =============  ============  ========================================
sre_part    35,000         70,000        31,468 (bc04bce), 36,251 (cb756fe)
sre_top     30,000         60,000        48,900 (1c000c8), 42,285 (23016e1)
==========  =============  ============  ========================================

The partition came out near its estimate. The top came out about 40% over it, because of the merger's registered
copies of each buffer's head and next word and the per-partition copies of the clamp enable, which its timing
closure added. The estimate is therefore corrected to about 42,000 cells for the top, within its limit, and the
lane count stays at 16.

The lane count is the RTL parameter LANES, 16 planned and 8 to 20 accepted. The quadrant's 512 Kbit is fixed, so a
partition's chain length is 8,192 / LANES, each checkpoint bank holds 4,096 / LANES words, and the SRAM is 4 x
LANES bits wide and 4,096 / LANES words deep.

======  ==========  ==========  ==========  ============  ===============
LANES   Word bits   SRAM width  SRAM depth  Shifts        Kit macro
======  ==========  ==========  ==========  ============  ===============
8       64          32          512         1,024         none
16      128         64          256         512           fakeram_256x64
======  ==========  ==========  ==========  ============  ===============

Other values in the accepted range do not divide 4,096, and only 16 lanes match a memory that the kit has. If the
first synthesis is far from the planned cell count, the estimate in this document is corrected and the lane count
stays at 16.

SRAM model
----------

fakeram_256x64 has a typical view only, and its timing carries a 10% derate at every corner. Every figure that
rests on the SRAM model (timing to and from the macros, the clock arrival at their pins, power and IR drop) is an
estimate.

Sign-off
--------

Each level is signed off by the project's sign-off command with its own configuration in signoff/.

==========  ==================  ==========================================================================
Level       Modes               Basis
==========  ==================  ==========================================================================
sre_part    func, shift         its own netlist and layout, tested in place by the top's testbench
                                (instance dut.u_part0)
sre_top     func, snapoff,      the partition's LEF, GDS and Liberty for each corner, the Liberty written
            shift               from an SDC without driving cells
==========  ==================  ==========================================================================

Timing is closed at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C), with 5% OCV, 20 ps
setup and 8 ps hold uncertainty. The project's own scripts measure what the command does not: flat timing across
the hierarchy, insertion delay and skew, the SLVT share, utilization, clamps in the final netlist, the four-state
off-on-off simulation, control outputs after reset, and a scan shift through every chain.