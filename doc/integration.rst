Integration
===========

The snapshot-and-restore engine is handed to chip integration as one hardened top (sre_top) that contains eight
placements of one hardened lane partition (sre_part). The top abuts the emulation fabric on its north and south
edges, where the readback lanes cross, and meets the memory controller, APB and clk on its east edge. Ports and
registers are specified in the interface specification, and the floorplan, clocking and power in the plan.

Hand-off views
--------------

==========  ======================================  ============================================
View        sre_part                                sre_top
==========  ======================================  ============================================
GDS         the partition                           the top, merged with the partition
LEF         signal pins on M5, supply pins on M6    abstract of the die with its pins
Liberty     slow and fast corner                    slow and fast corner
netlist     routed Verilog netlist                  routed Verilog netlist with the partitions
SPEF        slow and fast corner                    slow and fast corner
SDC         func, shift                             func, snapoff, shift
UPF         none (one domain)                       domains TOP and SNAP, supplies and clamps
bump map    none                                    VDD, VDD_SNAP and VSS bumps on 50 um pitch
==========  ======================================  ============================================

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF at 0.77 V and 25 C. The views are built by make
from a clean checkout, and the README lists the targets. Every view that rests on the SRAM model is an estimate,
because fakeram_256x64 has a typical view only (see the plan, section SRAM model). The README states whether the
delivered database is signed off.

Clock
-----

clk is shared with the emulation fabric and the memory controller, and enters at the middle of the east edge. Its
insertion delay from the clk pin to any flop or SRAM of the engine is at most 640 ps, with a skew of at most
120 ps, so that the chip's clock tree can balance the three blocks. The measured insertion delay of each corner
will be recorded in runs/. pclk is asynchronous to clk, and the engine has no requirement on its phase or
insertion delay.

Port timing
-----------

The block is closed with the following share of the clock period outside it, in each direction, with each input
driven by a BUFx2_ASAP7_75t_R and each output loaded as given.

=========================  =====  =============  ================  ================  ===========
Interface                  Clock  Outside share  Outside           Inside            Output load
=========================  =====  =============  ================  ================  ===========
readback lanes (rb\_)      clk    40%            266 ps            400 ps            4 fF
memory port (mem\_)        clk    50%            333 ps            333 ps            8 fF
freeze handshake (frz\_)   clk    45%            300 ps            366 ps            4 fF
APB (apb\_)                pclk   40%            2,000 ps          3,000 ps          8 fF
=========================  =====  =============  ================  ================  ===========

pwr_snap_good, rst_n and prst_n are asynchronous and pass synchronizers inside. pwr_snap_en is a register output.
test_mode is static in every mode, and scan_en, scan_in and scan_out are timed at 200 MHz in the shift mode.

Resets
------

=======  =====  ===============  ==================================================
Reset    Clock  Minimum length   Note
=======  =====  ===============  ==================================================
rst_n    clk    32 clk cycles    also returns the power sequencer to OFF
prst_n   pclk   4 pclk cycles    APB registers return to their reset values
=======  =====  ===============  ==================================================

Both resets are active low and may be asserted and released at any time. When both are asserted together, each
must meet its own length. The effect of each reset alone, in mid-operation, is given in the interface
specification, section Resets. The partitions are reset by the power sequencer, so the chip provides no reset for
them.

Power-up and power-down
-----------------------

VDD must be up before rst_n and prst_n are released. VDD_SNAP is controlled by the engine through pwr_snap_en, and
the board regulator must drive pwr_snap_good low while its output is not in regulation. Software brings SNAP up as
follows:

1. After reset, STATUS.POWER reads OFF (0).
2. If the defaults do not fit the regulator, write RAMP_TIMEOUT and RESET_CYCLES. The default RAMP_TIMEOUT of
   1,048,575 cycles is about 0.70 ms at 1.5 GHz.
3. Write CMD.POWER_ON.
4. Poll STATUS.POWER until it reads ON (3), or wait for STATUS.RAMP_ERR.
5. Read CKPT_VALID. It is 0 after every power-up, so the first snapshot codes key frames.

A power-on command is carried out only after power-good has been seen low, so a regulator whose power-good stays
high after the previous power-off makes the command end with STATUS.RAMP_ERR after RAMP_TIMEOUT cycles. Software
brings SNAP down as follows:

1. Write CMD.POWER_OFF. The power-off is granted when the engine is idle, and every start after the grant is
   rejected and counted in REJECTED.
2. Poll STATUS.POWER until it reads OFF (0). The clamps close in ISOLATE before pwr_snap_en falls.

A fall of power-good while SNAP is on sets STATUS.PGOOD_ERR, aborts any operation and powers SNAP down (interface
specification, sections Power control and Loss of SNAP).

Test mode
---------

Test is entered with SNAP on, because the power sequencer holds its state while test_mode is high and its
registers are not on any chain.

1. Bring SNAP up as above, and wait until STATUS.BUSY reads 0.
2. Raise test_mode and keep it high for the whole test.
3. Shift the 64 chains with scan_en high at 200 MHz on clk and pclk. Chain c of partition p is on bit 6p + c of
   scan_in and scan_out, and bits 63:48 belong to the top. Every chain inverts its data, because the ASAP7 scan
   flop has only a QN output.
4. After test, lower test_mode and apply rst_n and prst_n, because capture leaves every flop on a chain in an
   arbitrary state. The sequencer then returns to OFF, and SNAP is brought up again.

Snapshot, restore and rollback
------------------------------

Every operation starts only with STATUS.POWER at ON and STATUS.BUSY at 0. A start that is not accepted increments
REJECTED. The end of each operation sets STATUS.DONE, together with its error flags, and raises apb_irq while
CTRL.IRQ_EN is set.

Snapshot:

1. Pulse frz_trig (with CTRL.TRIG_EN set) or write CMD.SNAPSHOT.
2. Wait for STATUS.DONE. The engine has raised frz_req, shifted the chains once round and written the stream to
   the memory controller.
3. Read SNAP_BEATS and keep it with the stored stream, because the restore needs it. SNAP_CYCLES gives the
   snapshot's length and SEQUENCE the number of the next snapshot.
4. If STATUS.ABORTED is set, SNAP was lost and the stream ends with an aborted final header.
5. Write 1 to STATUS.DONE and to any error flag that is set.

Restore of a saved state:

1. Write RESTORE_BEATS with the stored stream's SNAP_BEATS, and TIMEOUT if the default does not fit the memory
   controller.
2. Write CMD.RESTORE. The memory controller then supplies the stream on mem_rd.
3. Wait for STATUS.DONE, and check CRC_ERR, FMT_ERR, REFUSED, TIMEOUT and ABORTED. ERR_PART names the partitions
   that failed.
4. Repeat steps 1 to 3 for each stream of the saved state, the one with the key frames first and then each later
   one in order. A delta frame is refused while its partition's checkpoint is not valid.

Any restore error clears CKPT_VALID in every partition, so recovery starts again from the key frame. After an
error the engine discards the rest of the stream (STATUS.DISCARD), and a new restore is rejected until the discard
ends. If the memory controller will not deliver the rest of the stream, CMD.CANCEL ends the discard.

Rollback:

1. Write CMD.ROLLBACK. Every partition with a valid checkpoint drives it back onto its chains, with no stream.
2. Wait for STATUS.DONE. ERR_PART.REFUSED names the partitions without a valid checkpoint.

Limits
------

A snapshot meets 600 cycles, with the memory port always ready and frz_ack answering in 2 cycles, when the delta
of every partition codes 4:1 or better and is spread evenly over its words. An incompressible snapshot meets 2,400
cycles. A single incompressible partition takes at least about 606 cycles, and changes that all come late in the
chains take longer (about 744 cycles in the case worked in the plan, section Throughput condition). A reset of the
clk domain during an operation leaves the chains rotated. The design is built for 16 lanes a partition, the only
count that matches an SRAM of the kit.