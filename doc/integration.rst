Integration
===========

The snapshot-and-restore engine is handed to chip integration as one hardened top (sre_top) that contains eight
placements of one hardened lane partition (sre_part). The top abuts the emulation fabric on its north and south
edges, where the readback lanes cross, and meets the memory controller, APB and clk on its east edge. It is fed
from above through 81 bumps. Ports and registers are specified in the interface specification, and the
floorplan, clocking and power in the plan.

Every measured figure in this document comes from the hand-off build of the layouts of runs T15 (top) and 16
(partition), unless it names another run, and stays so until the next layout. The judged figures of those
layouts are those of their sign-off runs (T16 and 16), which the README gives.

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
(u_split.idle_q[14] and u_apb_regs.ramp_timeout_q[1] in the top, u_encoder.entries[11][63] in the partition).

The top's UPF loads the partition's by the path ``upf/sre_part.upf``, once for each partition. The netlists with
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
sre_part   func     +9.7         +74.8        +97.8        +21.6        +16.0        +11.0        18,281
sre_part   shift    +1,326.1     +1,375.0     +1,398.0     +21.6        +16.0        +11.0        18,281
sre_top    func     +0.9         +88.0        +131.9       +39.1        +21.8        +9.2         33,549
sre_top    snapoff  -1.7         +88.0        +131.9       +39.1        +21.8        +9.2         31,957
sre_top    shift    +267.9       +375.9       +436.5       +39.1        +21.8        +9.2         33,595
=========  =======  ===========  ===========  ===========  ===========  ===========  ===========  =========

Slacks are in ps. The sign-off runs time the same layouts at +10.1 ps setup at SS and +10.3 ps hold at FF
(partition, run 16), and the top in func at +1.6, +90.8 and +134.4 ps setup and +32.1, +17.7 and +6.1 ps hold at
SS, TT and FF (T16). The hand-off sessions of the top therefore read 0.7 to 2.8 ps less setup slack and 3.1 to
7.0 ps more hold slack than sign-off, and the sign-off's figures are the judged ones. One endpoint misses in
snapoff at SS (see Open items).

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
clk pin to the partition clock pins                 261.7 to 275.0   206.9 to 218.1   175.6 to 185.5
partition clock pin to its 8,728 registers          187.3 to 210.0   139.1 to 160.5   112.8 to 133.8
SRAM clock pins ahead of the partition's mean       34.8 to 42.7     23.2 to 30.5     13.3 to 27.4
register arrival
clk pin to the top's 14,466 registers               456.0 to 509.5   350.0 to 392.7   289.2 to 332.3
clk pin to u_power_seq.state_q[1]                   250.4            200.6            172.1
pclk pin to the 298 pclk registers                  116.5 to 122.4   88.2 to 94.2     70.9 to 78.9
==================================================  ===============  ===============  ===============

The largest insertion from the clk pin is that of the top's latest register, 509.5 ps at SS, 392.7 ps at TT and
332.3 ps at FF. Combining the extremes of the segments, the registers of both levels span 60.5 ps at SS (449.0 to
509.5 ps), 46.7 ps at TT and 43.9 ps at FF, and with the SRAM clock pins, which the partition clocks early on
purpose (see the plan, section Clocking), 93.0 ps, 67.9 ps and 62.4 ps. The sequencer's partition clock enable
register u_power_seq.state_q[1] is clocked about 250 ps early so that the partitions' clock gates meet their
setup, and with it the skew over every flop and SRAM is 259.1 ps at SS, 192.1 ps at TT and 160.2 ps at FF. The
project's flat timing of the same layouts measured 513.8 ps of insertion at SS and 330.7 ps at FF, and 260.0 ps
and 157.2 ps of skew (run C04). The skew is an open item.

Port timing
-----------

The budgets, drivers and loads below are those of constraints/sre_top_ports.sdc and sre_top_clocks.sdc. Each
input is driven by a BUFx2_ASAP7_75t_R. Every budget counts from the arrival of its clock at the top's register
nearest the mean arrival (for clk about 481.7 ps after the pin at SS, 370.9 ps at TT and 307.4 ps at FF, for pclk
about 120 ps at SS), and every minimum delay outside is 0, so the hold margin lies inside the block.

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

Because the budgets count from the clock at the engine's registers, the chip's clock tree must bring clk to the
registers outside that talk to the engine at the same time as to the engine's own, about 482 ps after the clk
pin at SS. The Liberty views count from the clk pin, so their arcs carry that insertion. At SS, for example,
mem_rd_data[0] has a setup arc of -266 ps and a hold arc of +375 ps with no slew on either pin, and
mem_wr_data[0] a clock-to-output of 639 ps at the smallest slew and load of its table.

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
RAMP       1            power-good is high (to RESET), or RAMP_TIMEOUT cycles pass (to ISOLATE, RAMP_ERR)
RESET      1            RESET_CYCLES cycles with power-good high (to ON), or power-good low (to ISOLATE)
ON         1            power-good low (PGOOD_ERR) or a granted power-off, both to ISOLATE
ISOLATE    1            16 cycles, with every SNAP output clamped, to OFF
=========  ===========  =================================================================================

The regulator must therefore raise power-good within RAMP_TIMEOUT clk cycles of the rise of pwr_snap_en (reset
value 1,048,575 cycles, about 0.70 ms at 1.5 GHz) and keep it high while pwr_snap_en is high. After pwr_snap_en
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

1. Write CMD.POWER_OFF. The power-off is granted when the engine is idle, and every start after the grant is
   rejected and counted in REJECTED.
2. Poll STATUS.POWER until it reads OFF (0).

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
63:0       chain c of partition p on bit 8p + c       clk    1,091           yes
78:64      the top's own, one a column of the spine   clk    959             yes
79         the top's APB side and pclk crossing       pclk   298             no
=========  =========================================  =====  ==============  =========

That is 8,728 scan flops in each partition and 14,683 in the top. Every chain inverts once for each flop, because
the ASAP7 scan flop has only a QN output, so a chain of odd length inverts its data. The sequencer's registers, the
clamp enables, the spine's staged partition resets and the clk reset synchronizer are on no chain, so that shift
never moves the rail enable, the clamps or a partition's reset. A partition chain reaches its top port through the
partition's clamp, which passes it only while SNAP is on.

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
straps cross every 2.7 um, and the top over the whole 20 um pad of each bump. The analysis gives one voltage for
each partition's supply pin, so the top's VDD_SNAP figure ends at the partition's pins. The partition has no VDD,
because all its cells and SRAMs are on VDD_SNAP.

=========  ========  ==============  ==============  =====================  ===============
Level      Rail      Workload        1.25 times      Share at the workload  Sign-off, same
                                                                            layout
=========  ========  ==============  ==============  =====================  ===============
sre_part   VDD_SNAP  0.27%           0.33%           0.4%                   0.27% (run 16)
sre_part   VSS       0.25%           0.31%           0.4%                   0.17% (run 16)
sre_top    VDD       0.96%           1.20%           2.0%                   0.83% (T16)
sre_top    VDD_SNAP  0.71%           0.88%           2.0%                   1.64% (T16)
sre_top    VSS       0.80%           1.00%           2.0%                   0.98% (T16)
=========  ========  ==============  ==============  =====================  ===============

The drops of the two levels add on VDD_SNAP and VSS. The limit is 3% on each rail at 1.25 times the workload, or
2.4% at the workload itself. The sign-off feeds each bump at three points on each strap under its pad, where the
hand-off build feeds the whole pad, and its power was not compared cell by cell, so the cause of the difference on
VDD_SNAP was not looked into. With the sign-off's figures VDD_SNAP drops 1.91% at the workload and 2.39% at 1.25
times it.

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
clock skew over every flop and SRAM          260.0 ps at SS and 157.2 ps at FF flat (run C04) against 120 ps, set
                                             by u_power_seq.state_q[1], and 109.5 ps at SS without it (run C01)
flat port hold                               -4.0 ps at FF at mem_rd_data[85] in the flat timing (run C04), which
                                             the top's sign-off times at +6.0 ps (T10)
flat shift timing                            the registers behind the partition clock gates are not timed by the
                                             flat session in shift (run C01), and sign-off times them at each
                                             level
snapoff setup at SS                          -1.7 ps at u_merge.gen_buffer[0].next_mirror_q[121] in the hand-off
                                             build, where the AO332x1 _061031_ takes 35.8 ps from C2 against
                                             32.4 ps in func, and +1.6 ps at sign-off (T16)
enable copies                                the unmerged branch skew-enable-copies brings the flat skew to
                                             93.5 ps at SS, but its final top misses setup by 20.8 ps at SS (T14)
SRAM model                                   typical view only and no layout (see SRAM model)
===========================================  ======================================================================
