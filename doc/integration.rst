Integration
===========

The snapshot-and-restore engine is handed to chip integration as one hardened top (sre_top) that contains eight
placements of one hardened lane partition (sre_part). The top abuts the emulation fabric on its north and south
edges, where the readback lanes cross, and meets the memory controller, APB and clk on its east edge. It is fed
from above through 81 bumps. Ports and registers are specified in the interface specification, and the
floorplan, clocking and power in the plan.

Every measured figure in this document comes from the hand-off build of the layouts of runs T31 (top, GDS sha256
36cc4b39...) and 20 (partition, GDS sha256 3b3013d8...) on commit 54392c2, unless it names another run, and stays
so until the next layout. The sign-off figures are those of the whole sign-off T31 of the same top layout and of
the partition's run 23, and they are the judged ones.

Since the layouts of runs T22 and 17 the design has changed in ways that a chip integrator sees. A start waits for
frz_ack low, so after rst_n the engine raises no frz_req while the fabric still holds frz_ack from a handshake that
the reset cut. SNAP leaves ON in the cycle after a power-off is granted. The status registers read their reset
values while rst_n is held. A snapshot reports STATUS.ABORTED exactly when its stream ends with the aborted final
header. The UPF names the clamps' real enables (section Hand-off views). sp_busy is no longer read in the top. A
loss of SNAP at the end of a refused rollback or restore no longer leaves the top shifting after frz_req has fallen,
so the fabric may lower frz_ack as soon as frz_req is low. Since
the layouts of runs T15 and 16 the design has also changed in three ways that matter here. Each partition clock gate
takes its enable from a copy register of its own, so no register is clocked early (see Clock). The memory port's
write side ends in a two-entry output buffer, and mem_wr_data is the entry at its registered read pointer (see Port
timing). sp_key, a partition output that nothing in the top read, is no longer a partition output. It went with its
register and the spine register that carried it, so the partition's views have no sp_key pin and each partition
holds 8,727 registers.

Hand-off views
--------------

``make handoff`` reads the final layouts that the flow leaves in build/ and writes each level's views into
``build/handoff/sre_part`` and ``build/handoff/sre_top``, each folder with a list of checksums (``SHA256SUMS``).
It builds the layouts first if they are not current. It fails when any view is missing or empty. Every timing
view and report is written in a session of its own for each corner.

==================  ============================================  =================================================
View                sre_part                                      sre_top
==================  ============================================  =================================================
GDS                 ``sre_part.gds``, the SRAMs as empty cells    ``sre_top.gds``, merged with the partition's GDS
LEF                 ``sre_part.lef``                              ``sre_top.lef``, the die with its pins and bumps
Liberty             ``sre_part_ss.lib``, ``_tt``, ``_ff``         ``sre_top_ss.lib``, ``_tt``, ``_ff``
netlist             ``sre_part.v``, routed, with fill             ``sre_top.v``, routed, with fill and decaps
netlist, supplies   ``sre_part_pg.v``                             ``sre_top_pg.v``
SPEF                ``sre_part_ss.spef``, ``_tt``, ``_ff``        ``sre_top_ss.spef``, ``_tt``, ``_ff``
SDC                 ``sre_part_func.sdc``, ``_shift``             ``sre_top_func.sdc``, ``_snapoff``, ``_shift``
UPF                 ``sre_part.upf``, domain PART                 ``sre_top.upf``, domains TOP and SNAP, clamps
bump map            none                                          ``sre_top_bumps.csv``
scan chains         ``sre_part_scan.rpt``, flops in               ``sre_top_scan.rpt``, flops in
                    ``sre_part_scan_chains.txt``                  ``sre_top_scan_chains.txt``
timing summary      ``timing_MODE_CORNER.rpt``, 6 files           ``timing_MODE_CORNER.rpt``, 9 files
clock               ``clock_ss.rpt``, ``_tt``, ``_ff``            ``clock_ss.rpt``, ``_tt``, ``_ff``
static drop         ``ir.rpt``                                    ``ir.rpt``
==================  ============================================  =================================================

=======  =======  ===========  ==================
Corner   Supply   Temperature  Liberty of the kit
=======  =======  ===========  ==================
SS       0.63 V   100 C        slow
TT       0.70 V   25 C         typical
FF       0.77 V   0 C          fast
=======  =======  ===========  ==================

The Liberty views are written from ``final.odb`` and its extraction with the functional constraints, and without
the input drivers of those constraints (``set_driving_cell``), so that no arc counts a driver's delay. The test
inputs are left free, as in the layout flow, so the views have arcs from scan_en and test_mode. The top's views
hold the partitions through their views of the same corner. The timer warns in every view session that it leaves
out path exceptions with ``-through`` or ``-to``, so that a view may be too tight. The top's constraints have such
exceptions to pwr_snap_en, to the scan outputs and between clk and pclk, and those paths must be judged from the
SDC rather than from the top's views. The partition's constraints have none.

The kit has one set of extraction rules, so the three SPEF files of a level are one extraction, that of the final
stage, under three names. The partition's SPEF holds the partition alone, and the top's holds the top with the
partitions as macros.

The SDC files are written by the timer from the mode files in constraints/, in the session at SS, with every
value resolved. The mode files compute the port budgets with procedures of the sign-off command, so the written
files are the ones to use outside this project. Each port budget counts from the clock arrival at one register
that lies nearest the level's mean arrival, which the files name with ``-reference_pin``
(u_merge.entry_data_q[1][72] and u_apb_regs.paddr_q[9] in the top, u_unpacker.window[19] in the partition).

The top's UPF loads the partition's by the path ``upf/sre_part.upf``, once for each partition. Its clamp
strategies name, for each partition, the five enable copies of its sre_iso as isolation signals (open_q[0] to
open_q[3] for four lanes each, open_spine_q for the spine outputs). The clamps are the AND2 cells that the RTL
instantiates, so a flow that reads the UPF must insert no isolation cell. The netlists with
supplies connect the top's cells to VDD and VSS and each partition's VDD_SNAP and VSS pins, and inside the
partition every cell and SRAM to VDD_SNAP and VSS.

==========  ======================================================  ========================================
LEF         Pins                                                    Obstructions
==========  ======================================================  ========================================
sre_part    signal pins on M5 on the north and south edges,         M1 to M6 over the whole partition
            VDD_SNAP and VSS straps on M6
sre_top     lane pins on M5 on the north and south edges, the rest  M1 to M9 over the whole die
            on M4 and M6 on the east edge, VDD, VDD_SNAP and VSS
            on M9 under each bump pad
==========  ======================================================  ========================================

Timing
------

Each level is timed in one session for each mode and corner on its final layout and extraction, with the
constraints of the mode as they stand, the derates and uncertainties of the constraints, and a propagated clock.
The top is timed on the partitions' views of the same corner, not flat. Each summary gives the worst setup and
hold slack, the total negative slack, the timer's count of endpoints and the twenty worst setup and hold paths of
each path group.

=========  =======  ===========  ===========  ===========  ===========  ===========  ===========  =========
Level      Mode     Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF      Endpoints
=========  =======  ===========  ===========  ===========  ===========  ===========  ===========  =========
sre_part   func     +17.3        +68.8        +91.9        +11.6        +11.8        +11.9        18,287
sre_part   shift    +1,322.5     +1,369.0     +1,392.1     +11.6        +11.8        +11.9        18,287
sre_top    func     +3.3         +95.5        +140.7       +36.2        +21.6        +12.3        33,627
sre_top    snapoff  +3.3         +95.5        +140.7       +36.2        +21.6        +12.3        31,958
sre_top    shift    +261.8       +373.4       +436.5       +36.2        +21.6        +12.3        33,682
=========  =======  ===========  ===========  ===========  ===========  ===========  ===========  =========

Slacks are in ps; the top's rows are those of its final layout (flow of 7062453). The flow's own timing of the
final stages reads the same setup at SS and hold at FF, that is +17.7 and +11.9 ps in the partition (run 20) and
+3.3 and +12.3 ps in the top (run T31). The sign-off's slack check of the same top reads +2.3 ps setup at SS
(u_merge.entry_valid_q[1] into the mirrors of gen_buffer[4]) and +8.2 ps hold at FF (mem_wr_ready into
u_merge.entry_valid_q[1]) in every mode (run T31), because it counts the port budgets from a register of the flat
layout, whose mean takes in the partitions' registers. The flat timing of both levels reads +12.2 ps at SS (run
C14). The sign-off's figures are the judged ones.

Clock
-----

clk is shared with the emulation fabric and the memory controller, and enters at the middle of the east edge on
M6. The limits are 640 ps of insertion from the clk pin to any flop or SRAM of the engine and 120 ps of skew
across them, so that the chip's clock tree can balance the three blocks. pclk is asynchronous to clk, and the
engine has no requirement on its phase or insertion delay.

The top's sessions measure the arrival at the partitions' clock pins and at the top's registers, and the
partition's sessions the arrival from its clock pin at its own registers and SRAMs. Arrivals are midway between
early and late, without CRPR, in ps.

==================================================  ===============  ===============  ===============
Segment                                             SS               TT               FF
==================================================  ===============  ===============  ===============
clk pin to the partition clock pins                 262.7 to 275.9   206.9 to 218.5   175.1 to 185.6
partition clock pin to its 8,727 registers          192.5 to 210.5   143.8 to 161.8   116.1 to 135.2
SRAM clock pins ahead of the partition's mean       34.0 to 42.7     22.9 to 30.1     13.0 to 26.7
register arrival
clk pin to the top's 14,496 registers               454.1 to 507.6   356.4 to 388.6   293.7 to 323.6
pclk pin to the 298 pclk registers                  147.5 to 160.1   110.0 to 119.2   88.6 to 95.9
==================================================  ===============  ===============  ===============

The largest insertion from the clk pin is that of the top's latest register at every corner, 507.6 ps at SS,
388.6 ps at TT and 323.6 ps at FF. The registers of both levels span 53.5 ps at SS, 32.2 ps at TT and 30.0 ps at
FF in this reading. The SRAM clock pins, which the partition clocks early on purpose (see the plan, section
Clocking), widen that span. The ECO shortens the chains of delay buffers ahead of clock taps north_2 and south_3
by one buffer each. In the sign-off of run T30, with the cut ahead of north_2 alone, u_iso7.open_q[3] on south_3
stood 35.2 ps after the port registers' mean at FF against 33.3 ps. In this layout the registers of south_3 stand
at 454.1 to 464.7 ps at SS, the earliest of the port registers. In the sign-off T31 the port skew is 30.1 ps at
SS (u_lane_finish.finish_q[7], before the mean), 19.5 ps at TT and 24.3 ps at FF (u_iso3.open_q[2], after it),
within 33.3 ps at every corner.

No register is clocked early in these layouts, and the top's clock report lists none off the tree's taps. Each
partition clock gate takes its enable from its own copy register (part_clken_q[p]) on the top's balanced tree,
where the earlier layouts clocked the sequencer's state register about 250 ps early. The spans with the SRAM
clock pins are therefore the skew over every flop and SRAM, within the 120 ps limit at every corner. The gates
themselves stand at the partitions' clock pins, ahead of each partition's whole tree (plan, section Clock
gates), so the timer's skew report pairs part_clken_q[1] with the clock pin of u_clock_gate1 at SS and gives
290.1 ps. At TT and FF it pairs u_spine.part_in_last[4] with the clock pin of u_part4, at 219.3 and 180.9 ps,
ahead of the partition's own tree. These pairs are a gate's enable check and a spine register's path into a
partition, and no pair of registers. The flat check of both
levels on the layouts of runs T31 and 20 reads 100.1 ps at SS and 65.3 ps at FF over every flop and SRAM, and an
insertion of 511.2 ps at SS (run C14).

Port timing
-----------

The budgets, drivers and loads below are those of constraints/sre_top_ports.sdc and sre_top_clocks.sdc. Each
input is driven by a BUFx2_ASAP7_75t_R. Every budget counts from the arrival of its clock at the top's register
nearest the mean arrival (for clk about 498 ps after the pin at SS, 387 ps at TT and 323 ps at FF, for pclk
about 124 ps at SS), and every minimum delay outside is 0, so the hold margin lies inside the block.

=========================  =====  =============  ========  ========  ===========
Interface                  Clock  Outside share  Outside   Inside    Output load
=========================  =====  =============  ========  ========  ===========
readback lanes (rb\_)      clk    40%            266.4 ps  399.6 ps  4 fF
memory port (mem\_)        clk    50%            333.0 ps  333.0 ps  8 fF
freeze handshake (frz\_)   clk    45%            299.7 ps  366.3 ps  4 fF
APB (apb\_)                pclk   40%            2,000 ps  3,000 ps  8 fF
scan_in, scan_out 78:0     clk    40%            266.4 ps  399.6 ps  4 fF
scan_in, scan_out 79       pclk   40%            2,000 ps  3,000 ps  4 fF
=========================  =====  =============  ========  ========  ===========

The clock uncertainty is 20 ps for setup and 8 ps for hold, and the derate is 5% on cells and nets, early and late.
In the shift mode clk runs at 5,000 ps, and the same shares then give 2,000 ps outside for the clk ports. Outside
shift the scan ports are false paths, and test_mode and scan_en are held at 0.

===========================  ==============================================================================
Port                         Constraint
===========================  ==============================================================================
rst_n, pwr_snap_good         at most 600 ps to the first stage of its synchronizer, without clock latency,
                             no hold check
prst_n                       at most 2,000 ps to the first stage of its synchronizer, no hold check
pwr_snap_en                  at most 600 ps from the sequencer's state register to the port, no hold check,
                             4 fF
clk to pclk and back         at most 600 ps on every crossing path, no hold check
===========================  ==============================================================================

The memory port's write side ends in a buffer of two entries (top level, section Merger). mem_wr_data is the entry
at the buffer's registered read pointer, which has a copy for each 32 bits, so it passes a 2:1 select behind the
entry and pointer flops, and mem_wr_ready reaches only the read pointer and the valid flops. mem_wr_valid has a flop
of its own.

Because the budgets count from the clock at the engine's registers, the chip's clock tree must bring clk to the
registers outside that talk to the engine at the same time as to the engine's own, about 484 ps after the clk
pin at SS. The Liberty views count from the clk pin, so their arcs carry that insertion. At SS, for example,
mem_rd_data[0] has a setup arc of -232 ps and a hold arc of +335 ps for a rising input with no slew on either
pin, and mem_wr_data[0] a clock-to-output of 582 ps early and 691 ps late at the smallest slew and load of its
tables.

test_mode is static in every mode. The partition's own budgets (constraints/sre_part_ports.sdc) hold between the
partitions and the top and concern the chip only through the top's figures above.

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

VDD must be up before rst_n and prst_n are released. VDD_SNAP is switched by the board regulator, which the engine
enables with pwr_snap_en, and no switch is inside the die. Both rails run at the same voltage, so no level shifter
is needed. The regulator must drive pwr_snap_good low while its output is not in regulation. pwr_snap_good passes
a two-flop synchronizer, so the sequencer sees it two or three clk cycles after it changes.

=========  ===========  =================================================================================
State      pwr_snap_en  Leaves when
=========  ===========  =================================================================================
OFF        0            a power-on is pending and power-good has been seen low since OFF was entered
RAMP       1            power-good is high (to RESET), or RAMP_TIMEOUT + 1 cycles pass (to ISOLATE, RAMP_ERR)
RESET      1            RESET_CYCLES cycles with power-good high (to ON), or power-good low (to ISOLATE)
ON         1            power-good low (PGOOD_ERR) or a granted power-off, both to ISOLATE
ISOLATE    1            16 cycles, with every SNAP output clamped, to OFF
=========  ===========  =================================================================================

RAMP lasts at most RAMP_TIMEOUT + 1 clk cycles, and the synchronizer takes two of them. The regulator must
therefore raise power-good at most RAMP_TIMEOUT - 2 clk cycles after the rise of pwr_snap_en (RAMP_TIMEOUT resets
to 1,048,575 cycles, about 0.70 ms at 1.5 GHz) and keep it high while pwr_snap_en is high. After pwr_snap_en
falls, power-good must fall within RAMP_TIMEOUT cycles of the next power-on command, or that power-on is dropped
with RAMP_ERR. The partitions stay in reset for RESET_CYCLES clk cycles after power-good rises (reset value 32,
at least 8 are used), with their clocks running. The clamps close in ISOLATE 16 cycles before pwr_snap_en falls.
The states and transitions are specified in the interface specification, section Power control. Software brings
SNAP up as follows:

1. After reset, STATUS.POWER reads OFF (0).
2. If the defaults do not fit the regulator, write RAMP_TIMEOUT and RESET_CYCLES.
3. Write CMD.POWER_ON.
4. Poll STATUS.POWER until it reads ON (3), or wait for STATUS.RAMP_ERR.
5. Read CKPT_VALID. It is 0 after every power-up, so the first snapshot codes key frames.

Software brings SNAP down as follows:

1. Clear CTRL.TRIG_EN. A start accepted in an idle cycle holds off a pending power-off, so with frz_trig high in
   every idle cycle the power-off would wait for ever.
2. Write CMD.POWER_OFF. The power-off is granted when the engine is idle, and every start after the grant is
   rejected and counted in REJECTED.
3. Poll STATUS.POWER until it reads OFF (0).

A fall of power-good while SNAP is on sets STATUS.PGOOD_ERR, aborts any operation and powers SNAP down (interface
specification, sections Power control and Loss of SNAP).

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

Test mode
---------

The engine has 80 scan chains, each from scan_in[i] to scan_out[i]. The figures are those traced from the final
netlists by the hand-off build (``sre_top_scan.rpt``, with every chain's flops head first in
``sre_top_scan_chains.txt``).

=========  =========================================  =====  ==============  =========
Ports      Chains                                     Clock  Flops a chain   Inverting
=========  =========================================  =====  ==============  =========
63:0       chains 0 to 6 of partition p, bit 8p + c   clk    1,091           yes
63:0       chain 7 of partition p, bit 8p + 7         clk    1,090           no
66:64      the top's own, one a column of the spine   clk    960             no
78:67      the top's own, one a column of the spine   clk    959             yes
79         the top's APB side and pclk crossing       pclk   298             no
=========  =========================================  =====  ==============  =========

That is 8,727 scan flops in each partition and 14,686 in the top. Without the sp_key register the partition's last
chain holds one flop fewer than the others. Every chain inverts once for each flop, because the ASAP7 scan flop
has only a QN output, so a chain of odd length inverts its data. The sequencer's registers, the clamp enables, the
partition clock enable copies, the spine's staged partition resets and the clk reset synchronizer are on no chain,
so that shift never moves the rail enable, the clamps, a partition's clock gate or its reset. A partition chain
reaches its top port through the partition's clamp, which passes it only while SNAP is on.

1. Bring SNAP up as above, and wait until STATUS.BUSY reads 0.
2. Raise test_mode and keep it high for the whole test. The power sequencer then holds its state.
3. Shift with scan_en high at 200 MHz on clk and pclk, each chain on its own clock, and capture with scan_en low
   for one cycle.
4. After test, lower test_mode and apply rst_n and prst_n, because capture leaves every flop on a chain in an
   arbitrary state. The sequencer then returns to OFF, and SNAP is brought up again.

The shift mode is timed at 5,000 ps on both clocks (see Timing). The gate-level scan run shifted random data
through all 80 chains of the placed netlists (gate-level tests, section Results).

Power and static drop
---------------------

The static drop is analysed at TT (0.70 V) in one session for each level, on the final layout. The workload is a
full-rate snapshot that codes 4:1, with the plan's estimates of its power (top floorplan reference, section Static
drop). Each partition draws 45 mW, six SRAMs of 3 mW each as if accessed every cycle and 27 mW of logic and clock
tree, and the top's own cells 40 mW, 400 mW in all. The timer's power at TT with its default activity gives each
cell its share of its level's own power. The partition is fed over the whole of its M6 pins, which the top's M7
straps cross every 2.7 um. The top is fed at the sign-off's own feed points, three on each M9 strap under each
bump's pad, which the grid's script writes when the floorplan is built: 24 on VDD, 264 on VDD_SNAP and 405 on
VSS. The analysis gives one voltage for each partition's supply pin, so the top's VDD_SNAP figure ends at the
partition's pins. The partition has no VDD, because all its cells and SRAMs are on VDD_SNAP.

The figures below are those of the hand-off build of the layouts of runs T31 and 20, the top fed at these
points. An earlier hand-off build of the layout of run T17 fed each bump over its whole pad and read 0.95%,
0.71% and 0.84% on VDD, VDD_SNAP and VSS at the workload.

=========  ========  ==============  ==============  =====================
Level      Rail      Workload        1.25 times      Share at the workload
=========  ========  ==============  ==============  =====================
sre_part   VDD_SNAP  0.22%           0.27%           0.4%
sre_part   VSS       0.21%           0.26%           0.4%
sre_top    VDD       1.06%           1.33%           2.0%
sre_top    VDD_SNAP  0.82%           1.03%           2.0%
sre_top    VSS       0.94%           1.17%           2.0%
=========  ========  ==============  ==============  =====================

The drops of the two levels add on VDD_SNAP and VSS, to 1.04% and 1.15% at the workload and 1.30% and 1.43% at
1.25 times it. The limit is 3% on each rail at 1.25 times the workload, or 2.4% at the workload itself.

The sign-off's drop is the one that is judged, and on VDD_SNAP it is about twice the hand-off's. The table gives
both at the workload's power on the layouts of runs T15, T17 and T22, the hand-off's from its script on copies of
these layouts. The sign-off's figures on the final layout of run T17 are those of its whole run T18, whose ir
check passed. The sign-off T31 read 1.64% on VDD_SNAP, 0.90% on VDD and 0.98% on VSS with 402.9 mW in all,
each partition at the 47.23 mW of its own run 23.

=======================================  ======  =====  ========  ===========
Analysis                                 Layout  VDD    VDD_SNAP  VSS
=======================================  ======  =====  ========  ===========
sign-off, run T16                        T15     0.83%  1.64%     0.98%
sign-off, run T18                        T17     0.94%  1.64%     0.98%
sign-off, run T22                        T22     0.93%  1.64%     0.98%
sign-off, run T27                        T27     0.86%  1.64%     0.98%
sign-off, run T31                        T31     0.90%  1.64%     0.98%
hand-off, at the sign-off's points       T31     1.06%  0.82%     0.94%
hand-off, at the sign-off's points       T27     1.07%  0.82%     0.95%
hand-off, at the sign-off's points       T26     1.07%  0.82%     0.95%
hand-off, at the sign-off's points       T22     1.07%  0.82%     0.93%
hand-off, at the sign-off's points       T21     1.07%  0.82%     0.93%
hand-off, at the sign-off's points       T15     1.07%  0.82%     0.90%
hand-off, at the sign-off's points       T17     1.07%  0.82%     0.93%
hand-off, each bump over its whole pad   T15     0.96%  0.71%     0.80%
hand-off, each bump over its whole pad   T17     0.95%  0.71%     0.84%
=======================================  ======  =====  ========  ===========

The feed points close 0.11 of the 0.93 points between the two on VDD_SNAP. The power does not account for the
rest, because the sign-off gave each partition 47.1 mW and the top's own cells 23.1 mW (run T16), against 45 and
40 mW in the hand-off. The sign-off takes the kit's layer resistances and ignores any set for the analysis, while
the hand-off takes the platform's wire resistances and, for M8 and M9, which the platform leaves without one, the
figures of the extraction rules. M8 and M9 carry about half of the hand-off's VDD_SNAP drop on the layout of run
T15: doubling the resistance of M9 raised the worst drop from 5.75 mV to 7.44 mV, and doubling that of M8 raised
it to 6.75 mV. The resistances are therefore a likely cause of the remaining gap, which was not checked against
the sign-off. The hand-off's VDD_SNAP figure is low by that much, and the sign-off's is the one to budget against.

The 81 bumps stand on a 50 um pitch in 9 columns and 9 rows, the middle row on the spine, each with a 20 um pad.
``sre_top_bumps.csv`` gives each bump's name, net and centre, and the top's LEF has each as pins of its net on
the M9 straps under the pad.

=====================  =====  =================================================
Rows                   Bumps  Nets
=====================  =====  =================================================
4 rows over row N      36     VDD_SNAP and VSS in a checkerboard
spine row (y 215.19)   9      VDD, except VSS at the third and seventh column
4 rows over row S      36     VDD_SNAP and VSS in a checkerboard
=====================  =====  =================================================

That gives 36 VDD_SNAP, 38 VSS and 7 VDD bumps.

SRAM model
----------

The 48 SRAMs are the kit's fakeram_256x64, which has a LEF and one Liberty view, typical, and no layout. The same
view is read at every corner with a 10% derate either way. Every figure that rests on the SRAMs is therefore an
estimate: the timing to and from the macros, the clock arrival at their pins, the power and the drop. The SRAMs
are empty cells in both GDS files, and the chip's layout must take them from the memory that replaces the model.

Limits
------

A snapshot meets 600 cycles, with the memory port always ready and frz_ack answering in 2 cycles, when the delta
of every partition codes 4:1 or better and is spread evenly over its words. An incompressible snapshot meets 2,400
cycles. A single incompressible partition takes at least about 606 cycles, and changes that all come late in the
chains take longer (about 744 cycles in the case worked in the plan, section Throughput condition). A reset of the
clk domain during an operation leaves the chains rotated. The design is built for 16 lanes a partition, the only
count that matches an SRAM of the kit.

Open items
----------

===========================================  ======================================================================
Item                                         State
===========================================  ======================================================================
clock skew over every flop and SRAM          met: 100.1 ps at SS and 65.3 ps at FF against 120 ps in the flat
                                             check of both levels on the layouts of runs T31 and 20 (run C14)
flat port hold                               met: +2.4 ps at FF (run C14)
flat shift timing                            met: every register constrained in shift (run C14)
top setup at SS                              met: +2.3 ps at SS in the sign-off T31
port skew at the top                         met: 30.1 ps at SS, 19.5 ps at TT and 24.3 ps at FF against 33.3 ps
                                             (run T31)
sign-off of both levels                      met: SIGNOFF PASS of the top (T31, 30 checks, commit 54392c2) and of
                                             the partition (run 23, 29 checks, commit 5e48cc5)
release 1.0                                  not made
SRAM model                                   typical view only and no layout (see SRAM model)
===========================================  ======================================================================
