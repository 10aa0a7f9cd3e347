Integration notes
=================

Tweed-SFB is delivered as one flat hard block of 199.962 x 142.830 um. The chip carries two instances, one for each downstream RF port. Each instance abuts its own transform block on the west and its own DAC interface on the east, and the two share nothing but the supplies and the register and scan buses that the top routes to them. Both are placed R0, since the pins follow the data flow from west to east and the keep-out must stay in the south-east corner beside the DAC.

Views
-----

``make views`` writes every view from the final routed database of release 1.3, after the metal-only change and its repair. The LEF and the three Liberty files are released in views/ and the sign-off shows that they equal the ones just built. The netlist, GDS, SPEF and SDC are built by ``make views`` and are not committed.

=====================  ============================================================================
View                   Contents
=====================  ============================================================================
GDS                    the routed block; the SRAMs are black boxes, since the kit has no layout of them
LEF (views/sfb.lef)    outline, pins on their edges, M7 supply straps, obstructions on M1 to M7 over
                       the outline except in the keep-out (see below)
Liberty, slow          SS, 0.63 V, 100 C (views/sfb_slow.lib)
Liberty, typical       TT, 0.70 V, 25 C (views/sfb_typical.lib)
Liberty, fast          FF, 0.77 V, 0 C (views/sfb_fast.lib)
Netlist                the final Verilog netlist with the scan chains stitched, fillers left out
SPEF                   one file for each corner; the kit has one set of extraction rules, so the
                       three hold the same wires
SDC                    sfb_func.sdc and sfb_shift.sdc (ps, fF), each readable on its own
=====================  ============================================================================

Each Liberty view is written in a session with only its own corner loaded, from the functional constraints without input drivers, so that its clock-to-output and checks belong to that corner alone. The setup and hold arcs at the inputs already hold the block's 5% derates and its 8 ps hold and 25 ps setup uncertainty, while the clock-to-output arcs are nominal, so the top applies its own derates to them. The top must time with propagated clocks. With ideal clocks the timer drops the block's internal clock tree from the clock-to-output times, which then read 120 to 210 ps too early.

The integration check (``make check-integration``) reads the LEF and the three Liberty views into a top of two instances. It checks the pins' edges and layers, the supply straps and the keep-out, and compares every port's setup, hold and clock-to-output at each corner with the routed block's own timing of the same paths, within 2% or 2 ps. Its figures are in runs/.

Pins
----

=============================================  ======  =====  ===============================================
Ports                                          Edge    Layer  Placement
=============================================  ======  =====  ===============================================
tf_valid, tf_ready, tf_last, tf_data[127:0]    west    M4     between DL0 and DL1, around mid-height
dac_data[55:0], core_clk, core_rst_n           east    M4     above the keep-out; core_clk near mid-height
reg_clk, reg_rst_n, reg_req, reg_write,        north   M5     the east 60 um of the edge
reg_addr[11:0], reg_wdata[31:0], reg_ack,
reg_rdata[31:0]
scan_en, scan_in[15:0], scan_out[15:0]         south   M5     between DL1 and CF0
VDD, VSS                                       top     M7     18 straps each, across the whole block
=============================================  ======  =====  ===============================================

Clocks and port budgets
-----------------------

core_clk comes from the DAC clock divider and enters mid-east. The block's DAC output registers are clocked by core_clk itself, so dac_data belongs to the divided clock at the boundary, on its rising edge. The top times the DAC interface from the divider's output, with the 410 ps outside the block that the block assumes. The transform block launches tf_data, tf_valid and tf_last from the same core_clk and captures tf_ready on it, with 330 ps outside the block each way and 0 ps as the hold bound. reg_clk enters on the north edge and is asynchronous to core_clk, with 1.8 ns outside the block each way on the register port.

The budgets count from the mean clock arrival at the block's port registers. The Liberty views give the block's insertion delay in their arcs, so the top's tree that clocks the transform block and the DAC interface is balanced to that arrival. Every port register of the block lies within 30 ps of the mean, the limit for ASAP7.

In scan shift both clock ports take the 200 MHz tester clock. The shift-mode SDC times the two clocks together, with the scan ports at 1.0 ns outside the block on the 5.0 ns tester clock.

Scan
----

Each instance has its own 16 chains of 539 to 544 flops (release 1.3; 539 to 543 in 1.1 and 1.2), from scan_in[i] to scan_out[i], with scan_en high for the whole shift. Chains 2, 3 and 4 pass from core_clk to reg_clk through a lockup latch, so both clocks must pulse during shift. Each chain inverts or not by the number of flops on it that have only an inverted output; the scan shift check (``make scan-shift``) prints the polarity of every chain. The top either chains the two instances' scan ports or brings them out to its own scan ports, and drives scan_en low in functional use. The clock gates' test enable is scan_en, so every register clocks during shift.

Sign-off holds scan_en constant in each mode, so its change between the last shift and the capture is not timed there. make scan-enable times it in the shift mode at SS on sign-off's extraction. scan_en reaches every scan enable pin within 1.91 ns of the port on 1.3 and 1.72 ns on the grade, through a chain of buffers of 33 to 66 loads each, and leaves 1.99 and 2.09 ns to spare at the 5.0 ns tester period and the 1.0 ns input budget (runs/22). The top must therefore change scan_en at least one tester period before a capture edge. Capture at the functional clock rate (at-speed test) is not supported.

Reset sequence
--------------

core_rst_n and reg_rst_n are asynchronous, active low and synchronized inside the block. Each must be held low for at least four cycles of its clock, and a core reset for at least four reg_clk cycles as well, so that the register side sees it. Either can be applied alone. After power-up the top releases reg_rst_n and core_rst_n with both clocks running. Software then loads the coefficients with ENABLE at 0 and STATUS.CORE_IDLE set, writes SHIFT and OUTPUT, and sets ENABLE. The two instances have separate resets, so one RF port can be reset while the other runs.

Output format
-------------

OUTPUT.OFFSET_BINARY (address 0x004, release 1.1) selects two's complement (0, the reset value) or offset binary (1) for all four lanes of dac_data, for DACs that take offset binary. It is written like SHIFT, with ENABLE at 0 and STATUS.CORE_IDLE set, in an access before the one that sets ENABLE; a write at any other time is refused and sets STATUS.REFUSED. With offset binary the idle zero leaves as 8192 in each lane. During a core reset dac_data is 0 in both formats, which an offset-binary DAC reads as full scale negative, so the top should hold such a DAC muted (or ignore its input) while the block's core is in reset and for six core_clk cycles after core_rst_n is released, until the idle zero of 8192 appears. A register reset clears OUTPUT, but a hop that runs and its drain keep the format they started with.

Power
-----

The block's supply pins are VDD and VSS straps on M7. The top connects them from its M8 and M9 grid and must place its vias along every strap. The chip allows 3% of static IR drop per rail. Of that, the block takes 2% from its M7 pins to its cells and the top 1% from the bumps to the block's M7 pins; the budget is derived in the specification (Vt and power). The block's drop with its M7 pins as the supply is recorded in runs/. The sign-off power figure, on which the drop is computed, counts each SRAM at its Liberty power on the workload (about 3.7 mW at TT) plus the 5 mW that the specification states for it, 8.7 mW in all, so the SRAMs' 43.7 mW are more than half the block's 75.5 mW in release 1.0 and the drop is judged with that margin; runs/ gives the power by class.

Spare cells
-----------

Release 1.2 holds 92 clusters of spare cells (1,159 cells, with 198 scan flops and 7 clock gates) for a later change in the metal and via masks alone. They drive nothing, and the top connects nothing to them: none has a port, and their inputs are tied inside the block. The spare flops and clock gates take their clock from leaves of the block's own tree, so they add a little load to it, and the views and figures of 1.2 include it. Their scan-enable pins are tied low, so they are not on the scan chains, and a chain's length and polarity are as in 1.1. The specification (Spare cells) gives the mix, the spread and the rules for using them.

Release 1.3 took 27 of them into use for EVENTS and REVISION, in the metal and via masks alone: three spare flops became the event flags and joined scan chain 3 after a counter register, which makes that chain 544 flops long and changes its polarity, and 24 spare gates carry the new logic. Every cell, fill and tap cell is where 1.2 put it, so the base layers of 1.2 serve 1.3 unchanged, and the masks from V1 to M7 are made again (M1 only for via enclosures). The LEF of 1.3 has the same content as 1.2's, and the Liberty views are written again from the 1.3 database.

Keep-out
--------

The 22 x 22 um at the south-east corner of each instance holds no cells and no block wiring below M5, rails included. The top places its process monitor and thermal sensor there, beside the DAC. The LEF leaves M1 to M4 and their vias free of obstructions in that corner, so the top's placer and router can use it as if it were outside the block. On M5 to M7 the LEF obstructs only the block's own shapes there, each grown by its layer's spacing: the power straps and the few signal wires that cross the corner above M4. The top reaches its sensor cells on M1 to M4 from the south or east edge of the corner and may cross the block above them on M5 to M7 between the obstructions.

Estimates
---------

The SRAM views of the kit are typical only, and the block derates them by 10% at every corner. Every figure that rests on them is therefore an estimate: the setup and hold of paths into and out of the SRAMs at SS and FF, the read-port slacks, the SRAM hold buffers and the SRAMs' clock lead, the SRAMs' share of power (their Liberty power plus the stated 5 mW each), and the clock-to-output and input checks of the Liberty views wherever a port path passes an SRAM (none of the ports is registered at an SRAM, so the port figures themselves are not). The GDS has no SRAM layout, so DRC and LVS see the SRAMs only as their LEF pins.

Register port and software
--------------------------

The register map and every outcome at the port are in the interface specification. Coefficients are loaded with the block disabled and idle (STATUS.CORE_IDLE). SHIFT is written before ENABLE. Counters may be read, or read and cleared, at any time while the core is out of reset.

From release 1.3, software that only wants to know whether anything went wrong reads EVENTS (0x016) or, to clear the flags in the same access, 0x01E, in place of the six counts: one core access instead of six. A flag is set by every event that steps its count, also once the count has stopped at 65,535, and is cleared only by a read at 0x01E or a core reset. The counts' own read-and-clear addresses leave the flags alone. REVISION (0x005) reads 1 in 1.3 and 0 in releases 1.0 to 1.2, so a driver reads it first and falls back to the counts where it reads 0. CONFIG still reads the number of taps alone.

The 1.536 GHz grade
-------------------

Release 2.0 adds a grade of the block for a DAC at 6.144 GS/s. The DAC clock divider then gives core_clk at 1.536 GHz (651.0 ps), and the grade is built for that period. It is the 1.3 function in a new layout of its own, and the specification (The 1.536 GHz grade) gives its targets.

The grade keeps 1.3's outline of 199.962 x 142.830 um, its pins on the same edges, layers and rectangles, and their order, so it drops into the top's floorplan of two instances in place of 1.3. The keep-out stays at the south-east corner, beside the DAC.

The grade's views are in views/sfb_1536/. Its abstract (sfb.lef) equals 1.3's line for line outside the obstructions, so the outline, the pins, their rectangles and their order are the same (make GRADE=1536 check-abstract). Only the obstructions inside the keep-out differ, because they carry the grade's own M5 to M7 wiring there. The Liberty views at SS, TT and FF are the grade's own, written as for 1.3 with one corner loaded in each session, and must not be mixed with 1.3's: the library and cell names are the same (sfb_slow, sfb_typical, sfb_fast and sfb), so a top reads one grade's set at a time. The integration check reads them in a top of two instances and compares every port figure with the routed grade's own timing. The port budgets stay in time: 330 ps outside the block each way on the transform side, 410 ps to the DAC and 1.8 ns each way on the register port.

Every delay is the same in cycles. The coefficient address reaches dac_data in 8 cycles, and the delay from input to output is the one that the specification gives in cycles, so software and the top's constant-delay calibration carry over if they count cycles. In time the delays are 20% shorter (for example, the 41 cycles from the first tf_last to the first sample of hop 0 take 26.7 ns at 1.536 GHz against 33.4 ns at 1.2288 GHz). REVISION reads 1 on the grade as on 1.3, because it names the register map, so software can't tell the grades apart by it.

reg_clk stays at 250 MHz and asynchronous, and scan keeps its 16 chains shifted at 200 MHz on both clock ports, with the same scan ports and shift-mode budgets. The reset sequence is the same in cycles of each clock. Each SRAM is taken at 6.25 mW for power and IR drop, the 5 mW at 1.2288 GHz scaled with the clock, and the block keeps its 2% share of the IR drop.

The compact outline
-------------------

Release 3.0 is the 1.3 function at 1.2288 GHz in a smaller outline, for a top with less room. Its die is 170.478 x 121.770 um (20,759.1 um2) where 1.3's is 199.962 x 142.830 um, so each instance gives back 7,801.5 um2 and the chip's two give back 15,603 um2. The specification (The compact outline) gives its floorplan and targets.

The derivative has an abstract of its own, which the top takes in place of 1.3's. Every pin stays on its edge and layer, and along each edge the pins keep 1.3's order, so the buses to the transform block and the DAC stay untangled. The positions and the pitch are new. The transform pins stand three M4 tracks apart (0.144 um) in the middle of the west edge, from 51.564 to 70.284 um. dac_data, core_clk and core_rst_n stand at 0.192 um on the east edge around its mid-height, above the keep-out. The register port stands at 0.192 um against the north-east corner, and scan at 0.192 um on the south edge, west of the keep-out. The keep-out is the same 22 x 22 um at the south-east corner, and the M7 supply straps keep 1.3's pitch.

The views are in views/sfb_compact/: the abstract with the compact die and pins, and the Liberty at SS, TT and FF, written as for 1.3 with one corner loaded in each session. They carry the same library and cell names as 1.3's and the grade's, so a top reads one set at a time. The abstract check holds each pin to 1.3's edge, layer and order (make GRADE=compact check-abstract), and the integration check reads the views in a top of two instances at the compact outline and compares every port figure with the routed block's own timing (runs/25).

Every delay is 1.3's in cycles and in time, because the clock is the same: the coefficient address reaches dac_data in 8 cycles, and the port budgets, the reset sequence, the register map (REVISION reads 1) and scan are 1.3's. The top's tree must balance to the derivative's own clock insertion, which its timing views give, not to 1.3's. Each SRAM is taken at 5 mW, and the block keeps its 2% share of the IR drop.
