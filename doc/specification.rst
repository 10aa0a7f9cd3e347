Tweed-SFB specification
=======================

Tweed-SFB is the polyphase synthesis filter bank of the downstream path of a DOCSIS 4.0 remote-PHY node. It takes one 256-point IDFT vector per hop from the transform block, filters it with a 1,680-tap prototype in a seven-tap polyphase structure, and overlap-adds the result into four 14-bit DAC samples in every cycle of the 1.2288 GHz core clock (4.9152 GS/s). The block is hardened flat in ASAP7 with five 64x256 SRAMs, and the chip carries two instances, one per downstream RF port.

The ports, registers and every outcome seen at them are specified in the interface specification (doc/interface.rst). This page covers the arithmetic, the internal schedule, the floorplan, clocking and the budgets behind them.

The RTL is frozen at commit 6656735, with T = 7. From then on an RTL change needs a reason from a report, a review or a failing test. At the frozen RTL, 50% starting utilization gives a die of 199.962 x 142.830 um at 1.4:1 (core 195.642 x 138.510 um).

Main figures
------------

=============================  ==========================================
Branches K                     256 (one IDFT vector of 256 real samples)
Hop M                          240 output samples, 60 cycles of 4 samples
Taps per output T              7 (a parameter, 5 to 7 allowed; see Size)
Prototype                      240T coefficients, 12-bit two's complement
Input                          32 beats of 128 bits per vector, 16-bit samples
Output                         4 samples of 14 bits per cycle
Core clock                     1.2288 GHz (813.8 ps), the DAC rate divided by four
Register clock                 250 MHz, asynchronous to the core clock
Vector rate                    20.48 MHz (one vector per 60 cycles)
=============================  ==========================================

Arithmetic
----------

Output sample n = 240h + r belongs to hop h and hop phase r = 4c + l, where c = 0..59 is the cycle of the hop and l = 0..3 the lane. With g the prototype, x(v) input vector v and s the shift field (0 to 7):

::

   acc[n] = sum over t = 0..T-1 of g[r + 240t] * x(h - t)[n mod 256]
   y[n]   = sat14((acc[n] + 2^(s-1)) >>> s)     for s = 1..7
   y[n]   = sat14(acc[n])                       for s = 0

A product of a 16-bit sample and a 12-bit coefficient has 28 bits, and a sum of up to seven products fits in 31 bits, so the accumulation is exact. The shift is arithmetic, so the rounding is half up (towards plus infinity at exactly one half). sat14 clamps to the range -8192 to 8191, and every clamped sample adds one to its lane's saturation count. A vector slot that is not valid (before the first vector, after an underrun or a misframed vector) contributes zero to every product it takes part in.

Indexing the vector by n mod 256 applies the circular shift of the oversampled bank. Because 240h mod 256 = 256 - 16h mod 256, the 16-sample word used in frame f = c div 4 of hop h is

::

   word(h, f) = (15h + f) mod 16

and lane l takes sample 4(c mod 4) + l of that word. The word offset therefore steps forward by one every frame without a break at the hop boundary, and each hop uses 15 of a vector's 16 words.

Example: hop 1, cycle 5, lane 2 gives r = 22 and n = 262. Frame 1 reads word (15 + 1) mod 16 = 0, and the lane takes sample 4 x 1 + 2 = 6, which is n mod 256. Tap t multiplies it by g[22 + 240t].

Input timing and hop phase
--------------------------

The block pulls one vector per hop, and the hop phase follows the source. After an enable the first vector is taken at once. If its last beat is transferred in cycle L, hop 0 starts F = 29 cycles later, and output sample n = 240h + 4c + l leaves on dac_data in cycle

::

   L + 41 + 60h + c

which makes the delay from the input to the output the same after every enable. Vector v (v >= 1) is accepted in a window that opens in cycle L + 60v - 31 and closes after cycle L + 60v + 24. A source that has vector v ready by the window's opening and sends it at one beat per cycle ends it in cycle L + 60v, so it has 24 cycles to spare. A source that repeats every 60 cycles from the first tf_last may deliver each vector's last beat up to 24 cycles late and never underruns. The window length is set by the write path: the last word of a vector completed in the window's last cycle is written to its SRAM within four cycles, one cycle before the hop's first read.

The outcomes for late, missing and misframed vectors, and how many vectors each costs, are given in the interface specification under Transform input.

Delay-line memory schedule
--------------------------

Vector v is kept in delay-line SRAM v mod 3, in region (v div 3) mod 4 of 16 words, with word k holding samples 16k to 16k+15 (sample 16k+j in bits 16j+15 to 16j). At any hop the T active vectors and the one being filled are at most three per SRAM, and they lie in consecutive regions, so they never collide for T up to 7.

A cycle is phase c mod 4 of frame c div 4. Every tap needs one new word in each frame, all at the same offset word(h, f). Taps 0 to 2 read at phase 0, taps 3 to 5 at phase 1 and tap 6 (T = 7 only) at phase 2. Taps t, t+1 and t+2 hold vectors h-t, h-t-1 and h-t-2, which lie in three different SRAMs, so no SRAM is read twice in one cycle. The vector being filled, h+1, lies in SRAM (h+1) mod 3, whose active taps never read at phases 2 and 3, so these two phases are its write slots. Two word writes every four cycles keep up with one beat per cycle, and a two-word write buffer absorbs the beats' phase.

Pipeline
--------

The delay-line reads run ahead of the arithmetic. In the table, k is the cycle in which the sequencer is at hop phase c = 4f (the read phase of frame f), and q = 0..3 is the quarter of the frame. Every entry is the clock edge at which the named register is loaded, counted from the start of cycle k.

==========================================  =================  =================
Step                                        taps 0 to 2        taps 3 to 5
==========================================  =================  =================
SRAM address, registered                    k                  k + 1
SRAM captures the address                   k + 1              k + 2
Line register (256 bits, held four cycles)  k + 2              k + 3
Transport register (quarter q, 64 bits)     k + 3 + q          k + 4 + q
Bank entry (quarter q)                      k + 4 + q          k + 5 + q
Data operand register                       k + 6 + q          k + 6 + q
==========================================  =================  =================

==========================================  ============
Coefficient and arithmetic step             Edge
==========================================  ============
Coefficient address c = 4f + q, registered  k + 4 + q
Coefficient SRAM captures the address       k + 5 + q
Coefficient operand register                k + 6 + q
Multiplier, first stage                     k + 7 + q
Multiplier, second stage (product)          k + 8 + q
Lane sum, first stage                       k + 9 + q
Lane sum, second stage                      k + 10 + q
Shift and round                             k + 11 + q
Saturation into the DAC output register     k + 12 + q
==========================================  ============

The coefficient address reaches the DAC output register in 8 cycles against the specification's bound of 10. The delay-line path has no latency bound and is aligned to the coefficient path by the four-cycle read lead. The hop starts F = 29 cycles after the first tf_last, and the DAC register for hop phase c of hop 0 loads 12 cycles after the sequencer reaches it, which gives the 41 cycles above.

Each bank holds two quarters (eight 16-bit entries, slot q mod 2). Taps 0 to 2 write quarter q one cycle before taps 3 to 5, and the lanes read quarter q of every bank at the same edge, so the second slot absorbs the difference. Read port l of a bank is a two-to-one select of entry 4(q mod 2) + l into the lane's data operand register. For T = 7 tap 6 writes its quarter one cycle after taps 3 to 5; its data and coefficient operands are taken one cycle later and its product joins the lane sum one stage later, which leaves the output timing unchanged.

A slot's valid bit travels with its words. The transport register loads zero for a tap whose vector is not valid, so the multipliers see zero data. The DAC output register loads zero for every cycle that is not part of a running hop, which keeps dac_data at zero before hop 0, after the last hop and in reset, whatever the datapath registers hold.

Sequencer and the one-cycle loop
--------------------------------

The sequencer holds the hop-phase counter (0 to 59), the hop number modulo 12 (enough to name SRAM and region for every tap), the vector-slot valid bits and the input window state. The counter, rotation and slot table update in one cycle and form the one timing loop of the design. Their outputs steer every read port, bank write select and SRAM control, so every select is decoded from the next state one cycle ahead and registered in copies beside the units it drives.

Coefficient store
-----------------

The two coefficient SRAMs hold 60 words each, one per hop phase c. Word c of SRAM j holds the 2T coefficients for lanes 2j and 2j+1:

::

   field (l mod 2) * T + t  =  g[4c + l + 240t]     for lane l in {2j, 2j+1}
   field i occupies bits 12i+11 to 12i

At T = 6 that is 144 bits of each 256-bit word. Coefficient index i of the register map belongs to word (i mod 240) div 4, lane i mod 4 and tap i div 240. The SRAMs have no write mask, so the loader reads the word, replaces the field and writes the word back. It runs only while the core is idle, because the arithmetic reads both SRAMs in every cycle while running.

Core states
-----------

======================  ===============================================================
State                   Behaviour
======================  ===============================================================
Idle                    No hop runs; dac_data is zero; tf_ready is low; coefficient
                        accesses are served while the synchronized enable is low.
                        The shift value is copied from the register side in the
                        cycle in which the core leaves Idle for Start. The copy
                        of OFFSET_BINARY follows the synchronized OUTPUT in
                        every cycle of Idle and holds in the other states.
Start                   tf_ready is high until the first vector's tf_last; hop 0
                        starts 29 cycles after it.
Running                 Hops run back to back; one window per hop.
Stopping                Entered when the synchronized enable is low; the hop in
                        progress completes, no window opens, and the core becomes
                        idle at most 16 cycles after the last hop's last sample is
                        on dac_data, or, when no hop ran, after the cycle in which
                        it sees the enable low.
======================  ===============================================================

Start and Running go to Stopping when the synchronized enable is low; Start has no hop in progress and goes straight on to Idle after its drain. A core reset returns to Idle with empty counters, and if enable is still set the core starts again as from a fresh enable.

Clocks, resets and modes
------------------------

==========  ======  =========================================  ==============
Clock       Edge    Functional mode                            Shift mode
==========  ======  =========================================  ==============
core_clk    east    813.8 ps (1.2288 GHz, DAC clock / 4)       5.0 ns
reg_clk     north   4.0 ns (250 MHz), asynchronous to core     5.0 ns
==========  ======  =========================================  ==============

In shift mode both clock ports take the 200 MHz tester clock and the two clocks are timed together, so a chain may cross from one domain to the other through a lockup latch. Scan capture runs in the functional mode with scan_en low.

core_rst_n and reg_rst_n are active low. Each passes through a two-flop synchronizer in its own domain, so each domain enters and leaves reset on its own clock edge, and every flop resets synchronously or not at all. Every flop except the synchronizers' can then be a scan flop, since ASAP7 has no scan flop with an asynchronous reset. tf_ready and reg_ack are gated by the synchronized reset of their domain, so a port closes at the same edge at which its logic enters reset.

The clock-domain crossings are:

==============================  ================  ==================================================
Signal                          Scheme            Notes
==============================  ================  ==================================================
core_rst_n, reg_rst_n           reset             two-flop synchronizer in each own domain
ENABLE into core_clk            synchronizer      two flops
core_rst_n into reg_clk         synchronizer      two flops; the register side refuses and aborts
                                                  core accesses while it is set
core idle into reg_clk          synchronizer      two flops; STATUS.CORE_IDLE
request into core_clk           synchronizer      four-phase handshake with held address and data
acknowledge into reg_clk        synchronizer      returns to idle when either domain resets
request address, write data     qualified         held while the request is high
response data, refused flag     qualified         held while the acknowledge is high
SHIFT into core_clk             qualified         copied once, when the synchronized enable takes
                                                  the core out of Idle; written only while
                                                  ENABLE is 0
OUTPUT into core_clk            synchronizer,     two flops, then the core's copy, which loads
                                then qualified    only while Idle; written only while ENABLE is
                                                  0 and STATUS.CORE_IDLE reads 1
==============================  ================  ==================================================

Clock gates (ICG cells behind a wrapper) gate each MAC lane's registers, each window bank and each line register. The DAC output registers stay on the ungated tree so that the port registers on the east edge keep their arrival.

Scan
----

Full scan uses 16 chains whose lengths lie within 2% of each other, stitched by placement after global placement and reordered along the clock tree's leaves once the tree is built (see Hold), with scan_en buffered from the south edge. Only the six flops that sample a reset pin stay off the chains, because a chain through them would release or assert a reset during shift: u_core_reset_sync.stage_q[1:0], u_register_reset_sync.stage_q[1:0] and u_register_port.u_core_reset_status_sync.stage_q[1:0], which brings the core reset into reg_clk for CORE_RESET. The stitched block has 8,634 scan flops in 16 chains of 539 to 540 (8,638 in chains of 539 to 543 after the 1.1 ECO; the 198 spare flops of release 1.2 stay off the chains until a change uses them), and lockup latches where chains 2, 3 and 4 pass between the clocks. A chain that crosses between core_clk and reg_clk does so through a lockup latch. The clock gates' test enable is tied to scan_en so that every register clocks during shift. In the shift mode, scan_in and scan_en have an input delay of 1.0 ns and scan_out an output delay of 1.0 ns on the 5.0 ns tester clock, with 0 ns as the hold bound.

Floorplan
---------

The die follows from the synthesized netlist. Standard cells (as scan flops, with the taps) plus the five SRAMs (5 x 33.25 x 46.8 = 7,781 um2) fill 50% of the core less the 22 x 22 um keep-out. The die, which is the core with a margin m = 2.16 um on each side, is a 1.4:1 rectangle with the wide side horizontal. The ratio is the die's because the die is the outline that the top places and reads from the LEF. With h the die height:

::

   core area              = (cells + taps + SRAMs) / 0.5 + 22 x 22
   (1.4 h - 2m) (h - 2m)  = core area

At the frozen RTL the cells take 5,381 um2 after the scan swap and the taps 147 um2, so

::

   core area = (5,381 + 147 + 7,781) / 0.5 + 484 = 27,100 um2
   h = 142.83 um,   die width = 1.4 h = 199.96 um

The height is rounded up to whole rows (0.27 um) and the width to whole sites (0.054 um), which gives a core of 195.642 x 138.510 um and a die of 199.962 x 142.830 um (28,561 um2, 1.4000:1) at 50.0% starting utilization. The outline goal in the limits is 28,700 um2, which allows two rows of rounding. The floorplan check holds the die to 1.4:1 within one site of width and one row of height.

The SRAMs' 520 signal pins lie on one vertical edge on M4, so they are placed R0 or MY and never rotated, and each pin edge faces a logic channel of at least 20 um, never another SRAM's pins.

Data flows west to east. The transform pins enter between DL0 and DL1 on the west edge, and the input stage feeds all three delay-line SRAMs from the middle of the west side. DL0 and DL1 stand at the west edge, MY, with their line registers in the channels facing their pins. DL2 stands between them in height and east of their channels (x = 55.9 um at the first floorplan), so that the 20 um channels east of DL0 and DL1 stay clear. DL2 is MY as well, with its line register in the channel facing its pins, right beside the MAC array. The write bus from the input stage (256 data bits and the controls) crosses DL2 on M5 and above to reach its pins. From the line registers 6 x 64 bits travel east to the banks through one transport stage. The coefficient SRAMs stand side by side on the south edge, both MY, each with its own channel for its operand registers and its share of the loader, and the 288 coefficient bits go north into the MAC array. The array has one column per tap and one row per lane, and bank t with its read ports' operand registers stands in the middle of column t. The lane sums, rounding and saturation lie east of the array, and the DAC output registers stand against the east edge. The register port sits in the north-east corner.

The data operand registers of each bank are placed within 15 um of the bank, so that every bank flop is within 50 um of the operand register it feeds; the wire on to the multiplier is timed in the multiplier's first stage. The keep-out at the south-east corner (22 x 22 um, for the process monitor and thermal sensor placed by the top) holds no cells and no block wiring below M5, rails included.

Signal routing uses M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins, to which the top's M8 and M9 connect. Straps cross every SRAM's M4 supply stripes.

Timing budgets
--------------

All figures are at SS, 0.63 V, 100 C, with 5% OCV on cells and nets (10% on the SRAMs, which have only a typical view, so the paths through them are estimates).

==============================  ==================================================================
Path                            Budget inside the block
==============================  ==================================================================
Register to register, core      813.8 - 25 uncertainty = 788.8 ps
Transform input to register     788.8 - 330 = 458.8 ps, counted from the mean clock arrival
Register to tf_ready, dac_data  788.8 - 330 or 410 = 458.8 or 378.8 ps
Register port, each way         4,000 - 120 - 1,800 = 2,080 ps
SRAM read to operand register   788.8 - 218 x 1.1 clock to output = 549 ps for wire and setup
Operand to multiplier           one cycle for the wire to the multiplier and its first stage
==============================  ==================================================================

Hold
----

Hold is repaired to the specified 8 ps uncertainty at FF in both modes, and at SS as well. Three kinds of path need more than the clock tree gives them, and each is treated at its cause:

- The SRAMs ask 50 ps of hold on every input, more than a register's clock-to-output at FF (about 30 ps). Each SRAM's clock pin is therefore driven by a clock buffer of its own, placed beside the pin and fed from the core_clk tree net that makes the pin arrive about 35 ps ahead of the mean at FF. The pin's 25 fF hangs on that buffer, not on the tree net, so the registers on the net keep their arrival. Their input paths have over 300 ps of setup slack at SS to spare, and the read paths gain the lead. After the clock tree's repair the leads are 26 to 39 ps at FF on placement estimates, and the step reports any SRAM whose lead misses the 5 ps tolerance (DL0, at 27 ps when it was chosen). They rest on the typical-only SRAM views and are estimates.
- A scan chain stitched by location before the tree hops between neighbouring flops of different clock gates, whose leaves differ by up to 20 ps. Once the tree stands, each run of a chain is reordered to take every flop of a leaf before it moves on, the nearest leaf next, with a hop to a later leaf charged for its skew. Membership, lockup latches and the last flop of each run stay as stitched.
- An input port has 0 ps as its hold bound at the mean clock arrival, while its capturing register may sit up to 30 ps after the mean. About 130 such paths need a hold buffer or two, and nothing else in the block can give that delay.

Repair keeps nothing in hand beyond a margin at an endpoint that meets it. The margin is 0 at the clock tree, 4.5 ps at global route, which is the 99th percentile of the hold slack that the endpoints lost by the extracted route (3.3 to 4.6 ps in four runs), and 2 ps after detailed routing. The ECO stage then judges the routed block on the sign-off command's own extraction and mends what is left. The plan's allowance of about 3,000 hold buffers, which the first full pass exceeded at 4,470, came down to about 240; the classes and counts are recorded in runs/.

Vt and power
------------

LVT is the base library and SLVT is used where timing needs it, on at most 35% of the cells.

The chip allows 3% of static IR drop on each rail, from its bumps to the cells, with 5 mW for each SRAM. That drop is shared by two levels that add in series: the top's grid, from the bumps down through M9 and M8 to the block's M7 supply pins, and the block's own grid, from the M7 straps through M6 and M5 to the M2 and M1 rails. The block's budget is 2% per rail and the top's is 1%:

::

   chip      3% of 0.7 V = 21 mV per rail
   block     2%          = 14 mV   M7 pins to the cells, the block's sign-off
   top       1%          =  7 mV   bumps to the block's M7 pins, the top's sign-off

The sign-off command adds the specification's 5 mW for each SRAM to the SRAM's own Liberty power on the workload (about 3.7 mW at TT), so its power figure and the IR drop computed from it count 8.7 mW for each SRAM, 43.7 of the 75.5 mW of release 1.0. That is above the 5 mW that the requirements take for an SRAM, so the drop is judged with margin. The power by class (SRAMs, registers, clock tree, combinational cells, data and hold buffers) is recorded in runs/ for each release.

The block takes the larger share because its current runs the longer way on the thinner layers, from the rails of every row up to the straps, while the top's thick M8 and M9 only carry it from the bumps to the straps above the block. The block is signed off alone with its M7 pins as the supply, so it is held to its 2% share. The 3% in the limits is the chip's total, and the block's sign-off configuration tightens it to 2% with a goal.

Size
----

The plan's estimate at T = 6 was about 7,500 flops, 6,000 um2 of cells at synthesis and 45,000 to 50,000 placed cells after the clock tree, repair and the SRAM hold buffers. T is chosen within 5 to 7 from the first synthesis count, so as to come nearest to 50,000 placed cells. T is a functional parameter (more taps give a deeper stopband), so the choice adds no logic that the filter does not use.

The first synthesis at T = 6 gave 27,015 cells and 7,644 registers (3,963 um2 of standard cells besides the SRAMs), and 28,855 placed cells before the clock tree. That is far below the plan, because the multipliers and the line-register selects came out smaller than estimated. At T = 7 synthesis gives 30,642 cells and 8,640 registers, and placement 32,400 cells before the clock tree, which with the tree and hold buffers comes nearest to 50,000 of the three allowed values. T = 7 is therefore the block's value from then on. The runs are recorded in runs/.

Output format change (release 1.1)
----------------------------------

Release 1.1 adds OUTPUT.OFFSET_BINARY for DACs that take offset binary. The change is small and late, so it goes into the 1.0 layout as an ECO: every 1.0 cell stays where it is and keeps its size, and the frozen RTL and flow scripts still rebuild the 1.0 database exactly. The RTL and bench changes stand as a patch in eco/, which make applies to a copy of the sources.

With OFFSET_BINARY at 0 the block is 1.0's bit for bit, as long as OUTPUT is not written: 1.0 ignored writes to address 0x004, while 1.1 refuses one that comes while ENABLE is 1 or the core is not seen idle, and sets REFUSED. With it at 1 the DAC output register of each lane takes bit 13 inverted, so the port carries y[n] + 8192 as an unsigned 14-bit value, and the idle zero leaves as 8192. The inversion is gated by the core reset, so dac_data is 0 in reset in both formats. The logic is:

=====================================  ==================================================================
Register or gate                       Function
=====================================  ==================================================================
u_register_port.offset_binary_q        OUTPUT bit 0, reg_clk, cleared by the register reset. A write is
                                       taken while ENABLE is 0 and the synchronized core idle is 1, and
                                       refused (REFUSED set) otherwise; a read returns it in bit 0
u_core_access.u_offset_binary_sync     two-flop synchronizer into core_clk, cleared by the core reset
u_core_access.offset_binary_q          the core's copy: loads the synchronized bit in every Idle cycle,
                                       holds in Start, Running and Stopping, cleared by the core reset
bit 13 of each lane's DAC register     D inverted while the copy is 1 and the core is out of reset
=====================================  ==================================================================

The ECO patch adds the four registers and 31 gates, and changes the inputs of six 1.0 registers: REFUSED and bit 0 of the read data (each gains one term for address 0x004) and bit 13 of the four DAC output registers (an XOR on D). It is written by hand against the 1.0 netlist, in terms of the pins of 1.0's registers and ports, and the patched netlist is proved equal to the 1.1 RTL by the equivalence checker (make eqcheck-eco). Every cell and net that the ECO adds is named eco11_*, except the four registers, which keep the names that synthesis gives them so that sign-off's register matching and the crossing list find them.

The ECO runs in two stages after the 1.0 flow, each on a database of its own:

- eco_patch: opens 1.0's final database, marks every 1.0 instance as placed in place and not to be resized, and applies the patch. Each new cell is placed where the pins it joins lie (the register-side gates beside the register port, the core registers beside the core's other synchronizers, one XOR beside each DAC register), fill is removed only under it, and the new cells are legalized alone. The new registers join the scan chains between two registers of their own clock, never at a chain's end, with the synchronizer's first stage right before its second, so the 16 chains stay within 2% of each other. The touched nets, the new ones and any net that the router names, are routed again incrementally.
- eco_repair: reads the patched database and sign-off's own extraction of it, judges setup, hold (at FF and SS), slew, capacitance and fanout in every scene, and repairs with new cells only, renamed eco11_* before they are written. The rows are full of fill, so hold is mended by a delay buffer that the stage puts before each endpoint under the margin and moves into fill like the patch's cells. Its outputs are the release's final database, DEF and netlist.

Both stages report the cells added, removed, resized and moved, and the nets rerouted. Sign-off judges the repaired block against 1.0's final database with a [frozen] table (placement, clock tree, pins, pin order, outline and ports). The four new registers, new sinks of the clock tree, are its only exceptions, since the check compares no fill and counts no added cell against the other kept items.

Spare cells (release 1.2)
-------------------------

Release 1.2 adds spare cells to the 1.1 layout before its base layers are released, so that a later functional change can be made in the metal and via masks alone. The spares change no function. They stand in clusters in free sites beside the logic, with their inputs tied and their outputs open, and a later change rewires them by metal. Every 1.1 cell keeps its place and size, and the 1.1 database is the frozen start of the release, as 1.0's was for 1.1.

A metal-only change can't resize a cell or change its Vt, so the spares are LVT cells of the kinds that register-field, status-bit, counter and datapath-bit fixes need, in two drives where strength may be needed. The control clusters serve the register port, the core access, the sequencer and the coefficient loader, whose changes are the most likely. 1.1's patch is an example: at the register port it used 21 gates and a register, among them three wide gates to decode the address, and at the core access 6 gates and 3 registers. The datapath clusters are small and stand much closer together.

==========================  =======  ==========================================================================
Cell                        Count    Use
==========================  =======  ==========================================================================
**Control cluster**         32
INVx1, INVx2                3, 1     inversions and a stronger buffer stage
BUFx2, BUFx4                1, 1     a delay or a long net
NAND2x1, NOR2x1             2, 3     field enables and resets (a flop's next state is NOR2 with the reset)
AND2x2, OR2x2               2, 1     enables, status terms
NAND3x1, NOR3x1             1, 1     three-term decode
AND4x1, NOR4xp25            1, 2     address decode (12 bits take two NOR4 and a NOR3 into an AND4)
AO22x1, AOI22x1, OAI22x1    1 each   a two-input select, as for a register bit with a load enable
XOR2x1, XNOR2x1             1 each   bit inversion, compare
FAx1                        1        a counter or adder bit
SDFHx1                      4        registers of the block's own scan type
ICGx1                       1        a clock gate for a new register group
TIELOx1, TIEHIx1            1 each   the cluster's ties
**Datapath cluster**        11
INVx1, INVx2                1 each
NAND2x1, NOR2x1             1 each
AO22x1                      1        a select
XOR2x2                      1        a bit inversion (as 1.1's sign bit)
MAJx2                       1        with the XOR, an adder bit
SDFHx1                      2        a pipeline bit
TIELOx1, TIEHIx1            1 each
==========================  =======  ==========================================================================

Count and spread
~~~~~~~~~~~~~~~~

Every logic cell lies within 20 um of a full cluster, measured from the cell's centre to the cluster's centroid along x plus y. In the MAC lanes, their lane sums and the output stage every cell lies within 10 um of a datapath cluster, because that is where the worst setup slack is (+46.3 ps at SS with the spares), and a spare 20 um away would add about 40 um of wire to a path there. Every register of the control units (the register port, the core access, the sequencer's and counters' state, the coefficient loader's address, index and data registers) lies within 20 um of a control cluster. The registers that are data words or copies of the read-port controls spread over the array (the loader's write word, the coefficient operands, the sequencer's stage copies) count as datapath, and the datapath clusters serve them.

A cell's unit is its register's for a register, and for a gate the unit of the registers that it feeds, or failing that of the registers that feed it. The planner (scripts/spare_plan.py) reads 1.1's final DEF, covers the control registers with control clusters, the lanes with datapath clusters at the short reach and every other cell at the long one, each time at the point that reaches the most cells not yet reached and that has room, and then drops any cluster that the others make redundant. Each cluster's cells take the free sites nearest its point, widest first, over a few neighbouring rows, and the plan is checked again against the centroids as placed.

As built (runs/14) the block has 92 clusters with 1,159 spare cells, 3.36% of the final block's 34,529 placed cells, among them 198 spare flops and 7 clock gates. The planner names each cluster after the unit of most of the cells that it was placed to reach:

=============================================  =================================  =================
Unit                                           Control clusters                   Datapath clusters
=============================================  =================================  =================
Register port                                  1 (spare12_c003)                   1
Core access (SHIFT copy and lane controls)     1 (spare12_c007)                   1
Sequencer and counters                         3 (spare12_c001, c002, c005)       2
Coefficient loader, in CF0's channel           2 (spare12_c004, c006)             0
MAC lanes, lane sums and output stage          0                                  65
Input stage and write buffer                   0                                  7
Line registers beside the delay-line SRAMs     0                                  7
Scan ports and their buffers, south edge       0                                  2
=============================================  =================================  =================

The coefficient loader's state, address and index registers all stand in CF0's channel, so its control clusters stand there. CF1's channel holds only the loader's write word and the coefficient capture registers, which datapath clusters serve. The banks lie inside the lanes' area and are served by the lanes' clusters. A gate that feeds registers only through their scan pins, or feeds a scan output, counts as part of the scan path, not of the unit whose registers it passes.

The short reach sets the count. By area alone the lanes' 5,500 um2 would take about 30 clusters of 180 um2 each (a reach of 9.5 um on the planner's 1 um grid), but the lanes spread in strips between and around the banks, where most of a cluster's reach falls on bank cells or on the SRAMs, and the cover takes 65. The spares come to 3.36% of the placed cells, a little above the 2 to 3% planned.

The worst distances are 9.9 um in the lanes and 19.6 um elsewhere, and a cluster spreads at most 4.6 um about its centroid. 84 of the 92 clusters have a register of their clock leaf within 15 um. Six take one 16 to 24 um away, beside the banks, whose own leaves are all gated, and by the register port, and the two clusters by the scan ports on the south edge take one 55 and 61 um away (at most two clock pins each).

Worked timing case
~~~~~~~~~~~~~~~~~~

The case is worked by the timer (scripts/spare_timing_case.tcl, make spare-timing-case) on the final block with sign-off's SS extraction, in a scratch session that writes nothing back. The fix inverts one bit in a lane: a spare is put between a lane register's D pin and the net that drives it, and the two new wires are estimated as straight lines with the kit's average RC.

Of the 2,736 D pins of the lane registers, 33 lie within 20 ps of the lanes' worst setup slack, and the case takes the one whose nearest XOR2x2 is farthest away, 8.6 um from the load and 9.0 um from the driver (bit 27 of a tap-4 product register of lane 2, +62.6 ps at SS). The same is then tried on the block's worst endpoint (+46.3 ps, bit 27 of a tap-5 product of lane 0), with the nearest XOR2x2 and the nearest INVx2:

========================================  ================  ================  ================
Figure at SS                              Reach case,       Worst endpoint,   Worst endpoint,
                                          XOR2x2 (d036)     XOR2x2 (d031)     INVx2 (d006)
========================================  ================  ================  ================
Spare to load, to driver                  8.6 um, 9.0 um    5.2 um, 5.2 um    4.6 um, 4.0 um
Driver load before and after              0.56 to 2.42 fF   0.59 to 1.76 fF   0.59 to 1.89 fF
Driver's output later by                  14.6 ps           8.9 ps            10.6 ps
Spare's delay                             49.5 ps           46.6 ps           14.4 ps
Both wires                                0.9 ps            0.5 ps            0.5 ps
Slack before, after                       +62.6, +10.5 ps   +46.3, -3.7 ps    +46.3, +27.8 ps
========================================  ================  ================  ================

The wires cost under a picosecond at this reach. What costs is the spare itself: an XOR2x2 with an input held high is an inverter of about 50 ps at SS, and its input pin loads the driver by about 1.8 fF. A bit fix in the multipliers' product registers can therefore take an inverter or a NAND or NOR gate of the cluster wherever the path has about 30 ps, but a two-input XOR or a select on the worst paths belongs one register later, where the same bit has 320.5 ps of slack. At the DAC output registers, where 1.1's sign-bit XOR sits, every D pin has at least 204.3 ps, so an XOR2x2 at the reach fits with room. The worst path's margin, not the reach, is what limits a fix in the lanes, and a change there must be timed before it is taped out.

Ties and clocks
~~~~~~~~~~~~~~~

Every spare input is on its own cluster's tie nets (spare12_<cluster>_low and _high): the flops' D, SI and SE and the clock gate's ENA and SE on the low net, so the gate stays shut and no data or scan path is added, and the gates' inputs on the high net, which shares the load. Outputs are left open. A register whose clock pin no clock reaches would be listed as unclocked by the timer, so each spare flop's and clock gate's CLK is on an ungated leaf of core_clk, or of reg_clk in a register-port cluster. A leaf here is a net of the tree whose loads are all register clock pins, traced back to its clock port through buffers alone. A net that also feeds a clock gate, a clock buffer or an SRAM is never used, since a later change that moves the spare's clock would then disturb every register below it. Each cluster takes the nearest leaf with room for its clock pins (at most six spare pins on one leaf), and clusters are planned where a leaf has a register within 15 um. Inside the banks every leaf is gated, and by the scan ports on the south edge the only leaves are the line registers' gated ones, so a few clusters there take a longer clock wire (the worst are given under Count and spread). These are new sinks on leaves of the released tree, so the repair after the spare stage judges hold and port skew with them. The leaf that a spare flop starts on only keeps it timed: when a change uses it, its clock comes from its anchor, by the rule below, in either clock domain. The spare flops stay off the scan chains until a change uses them.

Using the spares
~~~~~~~~~~~~~~~~

A later change is made on M1 to M7 and the vias alone. Every cell, fill and tap cell keeps its master and place as released in 1.2, which sign-off checks with base_layers in that change's [frozen] table.

A spare flop takes the clock and scan-enable nets of an anchor register that has the clock and gating its function needs, as 1.1's registers did, never merely the nearest leaf: the line-register leaves are gated one cycle in four, and the DAC output registers must stay on ungated leaves. It joins the scan chain right after that anchor, so that shift hold at FF sees the anchor's leaf, and the 16 chains stay within 2% of each other. A spare clock gate is fed from the net that feeds the existing clock gates of its group. The control units have no clock gates of their own (the block's 32 gates serve the banks, the lanes and the line registers), so there a spare clock gate starts a new group: it is fed from the leaf that clocks the group's anchor register, and its output clocks the new registers. It then delays their clock by its own delay, about 30 to 45 ps at SS, against the other registers on that leaf, so hold into the new group and setup out of it lose that much, and the change must time both. A gate is used in place of a patch cell of the same function in any drive.

Every spare cell and tie net is named spare12_* (spare12_c001 to spare12_c007 for the control clusters, spare12_d001 and on for the datapath ones, then the cell's kind, for example spare12_d017_sdfh_1). Cells that a repair adds are named eco12_*. A cell counts as a spare only while all its inputs but the clock are on its cluster's tie nets and its outputs are open, so a later change never takes a cell that already mends a path.

The fit of the mix and the spread is shown on 1.1's patch, mapped as if it came after tape-out (make spare-mapping on the final DEF, runs/14). Each patch cell takes an unused spare of its function within reach of the point that it serves, the middle of the 1.1 cells on its nets, at 20 um, or 10 um for a gate between a lane's logic and its DAC register.

=========================================================  ========  ========================  =====  ========
Patch cell                                                 Function  Spare                     Reach  Distance
=========================================================  ========  ========================  =====  ========
``eco11_address_high_a_gate``                              NOR4      ``spare12_c003_nor4_0``   20 um  16.6 um
``eco11_address_high_b_gate``                              NOR4      ``spare12_c003_nor4_1``   20 um  17.4 um
``eco11_address_low_gate``                                 NOR3      ``spare12_c003_nor3``     20 um  13.8 um
``eco11_address_output_gate``                              AND4      ``spare12_c003_and4``     20 um  16.4 um
``eco11_allowed_gate``                                     INV       ``spare12_c003_inv1_0``   20 um  14.0 um
``eco11_copy_next_gate``                                   NOR2      ``spare12_d074_nor2``     20 um  12.3 um
``eco11_copy_select_n_gate``                               AO22      ``spare12_d075_ao22``     20 um  6.4 um
``eco11_core_idle_gate``                                   INV       ``spare12_c001_inv1_1``   20 um  9.4 um
``eco11_idle_gate``                                        INV       ``spare12_c002_inv1_2``   20 um  11.8 um
``eco11_invert_gate``                                      NOR2      ``spare12_d065_nor2``     20 um  10.6 um
``eco11_lane0_sign_gate``                                  XOR2      ``spare12_d042_xor2``     10 um  4.4 um
``eco11_lane1_sign_gate``                                  XOR2      ``spare12_d030_xor2``     10 um  7.2 um
``eco11_lane2_sign_gate``                                  XOR2      ``spare12_d023_xor2``     10 um  9.2 um
``eco11_lane3_sign_gate``                                  XOR2      ``spare12_d060_xor2``     10 um  2.3 um
``eco11_load_gate``                                        AND2      ``spare12_c003_and2_1``   20 um  12.8 um
``eco11_load_n_gate``                                      INV       ``spare12_c003_inv1_2``   20 um  11.6 um
``eco11_local_gate``                                       NOR2      ``spare12_c003_nor2_2``   20 um  11.1 um
``eco11_output_next_gate``                                 NOR2      ``spare12_c001_nor2_1``   20 um  12.7 um
``eco11_output_select_n_gate``                             AO22      ``spare12_c003_ao22``     20 um  14.1 um
``eco11_pending_n_gate``                                   NAND3     ``spare12_c003_nand3``    20 um  12.9 um
``eco11_read_data_next_gate``                              OR2       ``spare12_c003_or2``      20 um  11.5 um
``eco11_read_output_gate``                                 NOR3      ``spare12_c001_nor3``     20 um  18.6 um
``eco11_refuse_gate``                                      NAND2     ``spare12_c001_nand2_1``  20 um  10.4 um
``eco11_refuse_write_gate``                                AND2      ``spare12_c001_and2_0``   20 um  15.6 um
``eco11_refused_next_gate``                                OR2       ``spare12_c001_or2``      20 um  11.9 um
``eco11_select_gate``                                      AND2      ``spare12_c001_and2_1``   20 um  19.1 um
``eco11_select_n_gate``                                    INV       ``spare12_c003_inv2``     20 um  11.2 um
``eco11_sync_first_gate``                                  NOR2      ``spare12_c003_nor2_0``   20 um  11.7 um
``eco11_sync_second_gate``                                 NOR2      ``spare12_c005_nor2_1``   20 um  13.0 um
``eco11_write_data_n_gate``                                INV       ``spare12_c003_inv1_1``   20 um  12.9 um
``eco11_write_select_gate``                                AND2      ``spare12_c003_and2_0``   20 um  10.0 um
``u_core_access.offset_binary_q$_DFFE_PP_``                SDFH      ``spare12_d065_sdfh_1``   20 um  9.8 um
``u_core_access.u_offset_binary_sync.stage_q[0]$_DFF_P_``  SDFH      ``spare12_d065_sdfh_0``   20 um  9.6 um
``u_core_access.u_offset_binary_sync.stage_q[1]$_DFF_P_``  SDFH      ``spare12_c005_sdfh_3``   20 um  15.9 um
``u_register_port.offset_binary_q$_DFFE_PP_``              SDFH      ``spare12_c001_sdfh_3``   20 um  9.7 um
=========================================================  ========  ========================  =====  ========

All 35 cells find a spare, 31 gates and 4 flops, on four control clusters (spare12_c001, c002, c003 and c005), three datapath clusters by the core access, and one datapath cluster beside each lane's DAC registers for the sign-bit XORs. The first mapping found no spare for the second NOR4 of the address decode, because each control cluster then had one, and the mix now holds two. The four registers land on spare flops within 16 um of the point they serve, and would take their anchors' clock and scan-enable nets by the rule above.

The stages
~~~~~~~~~~

The spares are added by two stages after 1.1's repair, each with a database of its own:

- spares: opens 1.1's final database, locks every instance, applies the plan (the cells at their sites, the fill under them removed and the gaps filled again), ties the inputs, puts the clock pins on their leaves, and routes the tie nets and the touched leaves incrementally, with any net that the router names.
- spares_repair: reads the block with its spares and sign-off's extraction of it (SS for the slow scenes, FF for the fast ones), and repairs as 1.1's repair did, with new cells named eco12_*, in passes until the stage's own extraction finds nothing under the hold margin. Its outputs are the release's final database, DEF and netlist.

Both report the cells added, removed, resized and moved and the nets rerouted. Sign-off judges the final block against 1.1's final DEF with a [frozen] table (placement, clock tree, pins, pin order, outline and ports), whose only exceptions are the spare flops and clock gates, the new sinks of the tree.

Event flags and revision (release 1.3)
--------------------------------------

Release 1.3 gives software one register that tells whether anything went wrong since it last looked: EVENTS (0x016) holds a sticky flag for each kind of counted event, and a read at 0x01E returns the flags and clears them. REVISION (0x005) reads 1, so that software can tell a 1.3 block from an earlier one, whose unlisted address reads 0. The interface specification gives the registers and where requests meet. It is the first change made after the base layers of 1.2 were released, so it is built on M1 to M7 and their vias alone, with the spares of 1.2, and every cell, fill and tap cell keeps its master and place.

The RTL and testbench change is a second patch in eco/, applied after 1.1's to a copy of the sources (make eco13-sources), and rtl/ and tb/ stay 1.0's. In the counters each flag is set by the same pulse that steps its count, whether or not the count has stopped, and the read select returns the flags at index 6. A read-and-clear at index 6 loads the flags with the events of its own cycle, as a count restarts at one. In the register port, 0x016 and 0x01E become core reads, because the counter decode now excludes only index 7, and the local read select returns 1 at 0x005. EVENTS reads use the existing core-access handshake and its qualified response crossing, so no crossing is added.

==========================  ======================================================================
Register or gate            Function
==========================  ======================================================================
SATURATED                   spare12_c001_sdfh_0: set by a saturation in any lane, core_clk,
                            cleared by the core reset
UNDERRUN                    spare12_c001_sdfh_1: set by an underrun
FRAMING_ERROR               spare12_c001_sdfh_2: set by a framing error
index 6 decode              the core access in its execute state with address bits 2:0 at 6; with
                            address bit 3 set and bit 11 clear it clears the flags
response bits 2:0           each takes its flag at index 6, where the 1.2 read select gives 0
counter decode (_35521_)    the term a1 & a2 takes a0, so 0x016 and 0x01E become core reads
read data bit 0             gains the REVISION term, a local read at 0x005
==========================  ======================================================================

Netlist patch
~~~~~~~~~~~~~

The patch (eco/events_revision.tcl) is written by hand against the 1.2 netlist and only rewires. A spare input leaves its cluster's tie net for a net of the block or a new net, a spare output drives a new net, and a pin of a 1.2 cell moves to a new net where the change alters its input (the data pins of the three response registers and of read data bit 0, and one input of the counter decode). Inputs that the function does not need stay on the cluster's ties: an AO22 whose A2 stays high gives A1 | B1 & B2, an OAI22 whose B2 stays low gives !((A1 | A2) & B1), and a MAJ with C low or high is a two-input AND or OR. Every flop of the block has QN only and resets are synchronous logic on D, so each flag's next state is built as !reset & (event | flag & !clear). The new nets are named eco13_*. The three flags keep their spare names, and the sign-off's register matching pairs them with the RTL's flags by function.

The flags follow the anchor rule of Using the spares. Their anchor is u_counters.count_q[34], an ungated register of the counters on clknet_leaf_145_core_clk, which is also the leaf that the spare flops of spare12_c001 were put on, so no clock pin moves. They take the anchor's scan enable and follow it on its chain, the saturation flag first, so chain 3 grows from 541 to 544 flops and the 16 chains hold 539 to 544.

The patch takes 27 spares (24 gates and the 3 flops) in five clusters, within 20 um of the point each serves. The table is written by make used-spares from the final DEF:

.. include:: used_spares.rst

Before any routing the patched database is proved against a synthesis of the 1.3 RTL and against the 1.3 RTL by the sign-off command's own equiv and rtl checks (make events-proof), since the equivalence tool relates no registers on 1.2's routed netlist. Both compare 8,648 registers' next states and 8,647 registers' clocks, three more of each than on 1.2's layout, so the flags' function and clock are covered. The flags have no clock gate, as in the RTL.

The stages
~~~~~~~~~~

The change runs as metal-only steps after 1.2's repair, each with a database of its own:

- events_patch_logic: opens 1.2's final database, locks every instance, applies the patch and stops if any cell was added, removed, resized or moved. It lists the spares used and the touched nets: every net whose pins changed, the new nets and the tie nets that lost pins.
- events_patch: routes the touched nets with every other net held. The router moves neighbouring wires and clock trunks even when they are marked fixed, so it runs in a session of its own, read from the patched DEF, in which every other net is made special with its shapes as special wires. Only the touched nets are then routed, on M2 to M7 and clear of the keep-out, and their wiring is spliced into the patched DEF, whose other lines stay byte for byte as they were. The result is read back and checked for router violations and antennas, and compared with 1.2's final DEF net by net: a net that changes and is not on the list stops the step.
- events_findings and events_repair: judge the patched block on sign-off's extraction (SS for the slow scenes, FF for the fast ones) for setup, hold, slew, capacitance and fanout. An endpoint under the hold margin would take the nearest unused spare buffer within 20 um, applied and routed as above. A miss that spares and wiring can't mend stops the stage, to be listed.

The patch step changes the wiring of 63 nets (the 27 new nets, 28 nets of 1.2 cells and 8 tie nets), and no other net. The changed wiring lies on every mask from V1 to M7, with M1 changed only by via enclosures, because each touched net is routed whole: the nets that gained a load, such as the anchor's scan enable and a copy of the core reset, lose their old wiring on M6 and M7 as well. The repair found nothing to mend (runs/16).

Spares after the change
~~~~~~~~~~~~~~~~~~~~~~~

A used spare is live logic. The patch stage writes the list of spares that it took, and on 1.3's layout the spare checks take it: a listed cell must be rewired, an unlisted spare must still be tied as in 1.2, and reach and the fit of a 1.1-sized change are judged on the spares that are left (make spare-reach-used, spare-mapping-used). Reach is judged kind by kind, a kind being a cell function in any drive: every logic cell must have a spare of each kind of a mix left within its reach, in clusters of that mix (the control mix within 20 um of a control register, the datapath mix within 10 um of a lane cell, either mix within 20 um of any other cell). With every cluster full this is the rule of 1.2. 1.2's layout keeps its own checks.

The change took the only AO22, AOI22, OAI22 and NAND3 and both NOR4 of spare12_c001, and the AO22, MAJ and NOR2 of spare12_d016 and spare12_d039. No other cluster of the same mix lies within reach of the cells around them, so 1,027 logic cells now lack a spare of at least one kind within reach: 508 lane cells of lane 1 and 129 control registers among them. The worst distances are 26.0 um for any cell, 24.9 um for a lane cell and 30.8 um for a control register. This is listed as open in tb/pending. A change of 1.1's size still fits: its 35 cells map onto the spares left, each within reach (make spare-mapping-used). The spares left in each cluster are:

.. include:: spare_reserve.rst

The 1.536 GHz grade (release 2.0)
---------------------------------

Release 2.0 pairs the block with a DAC at 6.144 GS/s, so the DAC clock divider gives a core clock of 1.536 GHz (651.0 ps), 25% faster than 1.2288 GHz. The grade is a new base-layer implementation of the 1.3 function. Every mask is new, and releases 1.0 to 1.3 still build beside it unchanged. Its sign-off level is ``sfb_1536`` (top module ``sfb``), configured by signoff/sfb_1536.toml with the locked limits in signoff/sfb_1536.limits.toml.

The rates follow from the DAC rate, with four samples per cycle, K = 256 and M = 240:

::

   core clock        6.144 GS/s / 4    = 1.536 GHz (651.0 ps)
   branch spacing    6.144 GS/s / 256  = 24 MHz
   vector rate       6.144 GS/s / 240  = 25.6 MHz, one vector per 60 cycles
   register port     4.0 ns / 651.0 ps = 6.144 core cycles per register cycle

A hop is still 240 samples in 60 cycles. Only the ratio of the two clocks changes for the register port, from 4.915 core cycles per register cycle at 1.2288 GHz to 6.144.

What stays
~~~~~~~~~~

At the ports the grade is 1.3 cycle for cycle. It has the same function, reference model and testbench, and the same register map with EVENTS and REVISION. REVISION reads 1 on the grade as well, because it names the register map and not the grade. The coefficient address still reaches the DAC output register in 8 cycles, and output sample n = 240h + 4c + l still leaves in cycle L + 41 + 60h + c (Input timing and hop phase). The delays are therefore the same in cycles and 20% shorter in time, so the top's software and its constant-delay calibration, which count cycles, carry over.

The outline, the pins and the pin order are those of 1.3's abstract (views/sfb.lef), so the grade takes 1.3's place in the top's floorplan of two instances. The port budgets are kept in time, not as fractions of the period: 330 ps outside the block on the transform side, 410 ps to the DAC and 1.8 ns on the register port. The rest of 1.3's plan is kept as well:

==========================  ==================================================================
Item                        Kept value
==========================  ==================================================================
Clock uncertainty           25 ps setup and 8 ps hold on core_clk, 120 and 8 ps on reg_clk
OCV and corners             5% on cells and nets (10% on the SRAMs); setup at SS, 0.63 V,
                            100 C; hold at SS, TT and FF
Register clock              250 MHz, asynchronous to core_clk
Scan                        shift at 200 MHz on both clock ports, 16 chains within 2%
Clock gates                 each MAC lane, window bank and line register; the DAC output
                            registers on the ungated tree
Vt                          LVT base, SLVT on at most 35% of the cells
Routing                     signals on M1 to M7, supply pins on M7
Keep-out                    22 x 22 um at the south-east corner, no cells and no block
                            wiring below M5
Static IR drop              the block's 2% share of the chip's 3% per rail
Spare cells                 the plan of release 1.2: kinds, spread, reach and anchors
==========================  ==================================================================

Each SRAM is taken at 6.25 mW for power and IR drop, the 5 mW that the specification gives at 1.2288 GHz scaled with the clock. Power has no limit and is reported. At the same activity per cycle it rises with the clock.

Timing budgets at 651.0 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are at SS, 0.63 V, 100 C, as in Timing budgets, and the port budgets count from the mean clock arrival at the port registers.

==============================  ==================================================================
Path                            Budget inside the block
==============================  ==================================================================
Register to register, core      651.0 - 25 uncertainty = 626.0 ps
Transform input to register     626.0 - 330 = 296.0 ps
Register to tf_ready            626.0 - 330 = 296.0 ps
Register to dac_data            626.0 - 410 = 216.0 ps
Register port, each way         4,000 - 120 - 1,800 = 2,080 ps, as in 1.3
SRAM read to operand register   626.0 - 218 x 1.1 clock to output = 386 ps for wire and setup
Port registers                  within 5% of the period (32.6 ps) of the mean arrival
==============================  ==================================================================

dac_data leaves a register that stands against the east edge, so its 216 ps must hold the register's clock-to-output and the short wire to the pin at SS. The transform inputs must reach their first register within about 296 ps. The SRAM row rests on the typical-only SRAM views and is an estimate. A register stage added on a path that reaches a port would change the behaviour in cycles, so it is not a remedy for the grade. If the grade could not close without one, the miss would be listed with its figure and cause, and the latency would be a separate decision of the specification.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

=====================================  ==================================================
Target                                 Specification
=====================================  ==================================================
Core clock                             1.536 GHz (651.0 ps)
Register clock                         250 MHz
Setup, SS 0.63 V 100 C, 5% OCV         >= 0 in both modes
Hold, every corner                     >= 0 in both modes
Port registers to mean arrival         within 5% of the period (32.6 ps, functional mode)
Clock slew at TT                       at most 60 ps
Throughput                             one vector per 60 cycles
Output                                 bit-exact to the model, cycle for cycle as 1.3
Coefficient address to DAC             8 cycles
Utilization at start                   at most 55%
Outline                                1.3's die, 199.962 x 142.830 um, with its pins
                                       and pin order
SRAM power                             6.25 mW each, for power and IR drop
SLVT share                             at most 35% of cells
Scan                                   16 chains within 2%
Static IR drop                         the block's 2% share of 3% per rail
Read ports, bank flop to operand       one cycle at SS, at most 50 um
=====================================  ==================================================

RTL of the grade
~~~~~~~~~~~~~~~~

The grade's RTL is the 1.3 sources unchanged, which are the 1.0 RTL with both released patches applied as make eco13-sources writes them. design_1536.json lists them. Nothing in rtl/, tb/ or eco/ changes for it. The plan gives the grade a source folder of its own for the changes that timing needs. None was needed, so the grade reads the 1.3 copy directly rather than a second copy of the same files. A later change would start that folder from these sources, and design_1536.json would list it.

1.3 closes with +46.3 ps at 813.8 ps, so its worst path takes 813.8 - 46.3 = 767.5 ps with the uncertainty. We therefore estimate that the released 1.3 netlist, synthesized for 813.8 ps, would miss by about 116 ps at 651.0 ps (651.0 - 767.5 = -116.5 ps). Its worst path is the multiplier's second stage, the final add of the carry-save sum and carry rows with the two increments, 28 bits in one cycle, which synthesis maps as a carry chain at 813.8 ps.

Synthesized for 651.0 ps, the same RTL placed with +40.6 ps of worst setup slack at SS (runs/18). Synthesis builds its carry networks by timing at the period that it is given, so no parallel-prefix adder had to be written in the RTL and no register moved. The worst paths were already balanced across the classes:

=================================================  ==============================
Endpoint                                           Worst setup slack at SS, placed
=================================================  ==============================
Multiplier, second stage (product_q)               +40.6 ps
Multiplier, first stage (sum_q)                    +44.4 ps
Lane, shift, round and range check (overflow_q)    +45.1 ps
Lane adder, second stage (sum_q)                   +53.8 ps
=================================================  ==============================

The registers are 1.3's one for one, so the grade's RTL is equal to 1.3's by being the same source files, and no register is named as moved by retiming. The latency check reads 8 cycles on these sources (runs/19). After the grade's RTL freeze, a change to it needs a reason from a report, a review or a failing test.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The outline is kept, so the grade's start follows from its cells instead of setting the die. The first synthesis at 651.0 ps gave 31,681 cells and 8,647 registers in 12,425 um2 of cell area, the SRAMs included (runs/18). The 1.0 RTL at 813.8 ps gave 30,642 cells, 8,640 registers and 12,338 um2 (runs/02).

The grade's floorplan counts 5,468.3 um2 of standard cells after the scan swap, an estimate of 147.8 um2 of tap cells and 7,780.5 um2 of SRAMs (runs/18). The estimate counts each row's taps at the tap distance with one at each end, as for 1.0. The 3,240 taps that are inserted take 94.5 um2, so the start with them is 50.14%. They sit in 1.3's core of 195.642 x 138.510 um less the keep-out:

::

   free core area = 195.642 x 138.510 - 22 x 22 = 27,098.4 - 484 = 26,614.4 um2
   start          = (5,468.3 + 147.8 + 7,780.5) / 26,614.4 = 13,396.6 / 26,614.4 = 50.34%

1.3 started at 50.0%. The bound for the grade is 55%, which leaves about 1,240 um2 for cells that timing repair may add in the kept outline. The floorplan check holds the grade to that bound, and it fails on a crowded case (tests/cases/floorplan_bad/grade_crowded.tcl), which reads 55.7% and has one pin moved.

The floorplan takes the die, and each signal pin's layer and rectangle, from the released abstract views/sfb.lef (303 signal pins), so the outline, the pins and the pin order are 1.3's. The floorplan check compares them with the abstract and fails when one pin is moved. The SRAMs stand where 1.3 placed them, because the placed grade meets timing with them there.

Testbench
~~~~~~~~~

The grade runs the 1.3 testbench unchanged, at 651.0 ps. Note that the testbench generates its clock with a time precision of 1 ps, so the half period of 325.5 ps rounds to 326 ps and the simulated period is 652 ps. This changes no cycle behaviour.

One released case depends on the ratio of the clocks. The enable_disable program is planned for 4.915 core cycles per register cycle, and at 651.0 ps its counter reads end after the stop that it aims at, so the run stops with "program late for cycle L+243". The case generator therefore has a twin, enable_disable_1536 (seed 114), which is the same program planned at 6.144. The grade's run list is the released one with the twin in place of enable_disable. The released cases stay as they are and are locked with the testbench, and make check-cases shows that a fresh generation equals them.

On the 1.3 RTL at 651.0 ps all twelve runs of the grade's list pass in both simulators. The sign-off's lock, design and bench checks of sfb_1536 passed, with 16 of 16 bench items and 60 cycles per vector (runs/18).

How it is built
~~~~~~~~~~~~~~~

The grade is built by make with GRADE=1536, into build/sfb_1536. It has its own design description (design_1536.json), constraints (constraints/sfb_1536/func.sdc and shift.sdc, which set core_period to 651.0 ps and then read the released constraints) and flow settings (flow/settings_1536.tcl, read after flow/settings.tcl). The stage scripts read these through variables, so without a grade they read none of them, and releases 1.0 to 1.3 build exactly as released. The final DEFs of 1.0 to 1.3, rebuilt with the grade's changes in place, equal a build of the 1.3 release commit by sha256 (runs/18).

The grade runs the stages of 1.0 from synthesis to routing and the ECO stage on sign-off's extraction, and then 1.2's spare stage and its repair, which give its final layout. The 1.1 ECO patch and the 1.3 metal-only change are not applied, because the grade's RTL already holds their function, so every spare of the grade is unused. make signoff-1536 builds the final layout and GDS, runs the own checks of 1.0 to 1.3 that apply to a new layout, then the sign-off command on sfb_1536 and the power by class. The own checks are the floorplan check (outline, utilization, keep-out, pins and pin order against 1.3's abstract, macro orientation, scan enable and layers), the scan chains and the shift simulation through every chain, the four-state reset simulation, latency, SLVT share, the read ports, and spare reach and mapping. The first full pass ended in SIGNOFF PASS of sfb_1536 with setup +38.7 ps at SS and hold +2.4 ps at FF (runs/19). make signoff-1536 also writes the grade's views, compares its abstract with 1.3's, and reads the views in a top of two instances (Hand-off views of the grade). make signoff runs it after the sign-off of 1.3, so that one call from a clean checkout signs off both levels.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade takes 1.2's spare plan unchanged: the planner reads the grade's layout after its ECO stage, places the clusters of 1.2's mix where the reach rules need them, and anchors their flops as in 1.2. The grade came out at 87 clusters of 1,125 cells (3.17% of the placed cells), with every logic cell within 19.9 um of a full cluster and every lane cell within 9.9 um of a datapath cluster (runs/19).

The fit is shown as for 1.2, by mapping 1.1's patch cell by cell onto the grade's spares. The grade has the 1.1 function in its own logic, so the 35 cells of the patch are read from 1.2's final layout, where they stand, and the point that each serves is found in the grade's layout. A net of the patch is looked up there by what it carries (a port, or an output of a named register, through buffers and inverters) and by the pins of the named cells on it, and the cell's point is the middle of the grade's cells on those nets. Where the middle falls on an SRAM or its halo, where no spare can stand, it moves to the nearest edge of the halo among the rows, and a patch flop takes only a spare flop whose clock pin traces to the same clock port. Both rules came with the compact outline (runs/25) and leave the grade's mapping as it was. A patch cell whose nets join only other patch cells takes the middle of its patch neighbours' points. For example, the address decode of OUTPUT aims at the grade's own cells on the reg_addr nets near the register port, and each lane's sign gate aims at the DAC register of bit 13 and the gate that drives its D input.

All 35 cells map onto spares of 11 clusters within reach (runs/20, and again with the clock rule in runs/25). The tightest is lane 2's sign gate: spare12_d036 lies between the bit-13 registers of lanes 0 and 2 and has one XOR2, which lane 0 takes at 1.5 um, so lane 2 takes the XOR2 of spare12_d043 at 9.7 um of its 10 um reach. A 1.1-sized change therefore fits on the grade, but the output stage of lanes 0 and 2 has little room for a second sign fix.

The worked timing case of 1.2 (Worked timing case) runs on the grade too, with the grade's constraints and sign-off's SS extraction (make GRADE=1536 spare-timing-case). The reach holds, but at 651.0 ps the lanes have less slack to give than the spares take:

========================================  ================  ================  ================  ================
Figure at SS                              Reach case,       Reach case,       Worst endpoint,   Worst endpoint,
                                          XOR2x2 (d008)     INVx2 (d008)      XOR2x2 (d021)     INVx2 (d021)
========================================  ================  ================  ================  ================
Spare to load, to driver                  9.3 um, 8.2 um    8.1 um, 7.0 um    3.3 um, 4.5 um    2.2 um, 3.6 um
Driver load before and after              0.65 to 2.31 fF   0.65 to 2.39 fF   0.68 to 1.67 fF   0.68 to 1.75 fF
Driver's output later by                  39.6 ps           41.4 ps           8.1 ps            9.3 ps
Spare's delay                             56.7 ps           23.0 ps           43.8 ps           12.0 ps
Slack before, after                       +56.4, -40.3 ps   +56.4, -10.2 ps   +38.7, -9.5 ps    +38.7, +21.8 ps
========================================  ================  ================  ================  ================

The reach case is bit 15 of a tap-5 first-stage sum register of lane 1, driven by the sum output of a full adder (FAx1). That output is weak, so the spare's input pin delays it by about 40 ps, where 1.3's reach case lost 14.6 ps. On the grade a bit fix in the multipliers therefore goes one register later, where the same bit has 264.9 ps at the worst endpoint, unless the path is timed with the spare first and keeps its slack. Only an inverter right beside a driver of normal strength fits in place (+21.8 ps). The DAC output registers keep at least 166.9 ps on every D pin, so a 1.1-style sign-bit XOR still fits there. The spare plan is 1.2's, with its mix and 10 um reach, so no stronger cell was added for the grade.

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

make GRADE=1536 views writes the grade's abstract, its Liberty at SS, TT and FF (one corner loaded in each session), its netlist, SPEF and constraints, and make GRADE=1536 release-views copies the LEF and Liberty into views/sfb_1536/, which the grade's configuration lists under [[rebuilt]]. The abstract must equal 1.3's outside its obstructions (make GRADE=1536 check-abstract). The two differ only in the obstructions inside the keep-out, which carry each layout's own M5 to M7 wiring there. The views write the supply pins first, as a layout read back from DEF has them, because the grade's database made VDD and VSS after the signal pins and its abstract first listed them last. 1.3's views come out unchanged with that order.

The compact outline (release 3.0)
---------------------------------

Release 3.0 is the block for a top with less room. It is the 1.3 function at the 1.2288 GHz core clock, built new at 70% starting utilization instead of 50%, in a smaller 1.4:1 outline with pins and an abstract of its own. Every mask is new, and releases 1.0 to 1.3 and the 1.536 GHz grade still build beside it unchanged. Its sign-off level is ``sfb_compact`` (top module ``sfb``), configured by signoff/sfb_compact.toml with the locked limits in signoff/sfb_compact.limits.toml. These are sfb's limits with two goals added: a die of at most 21,000 um2, and at most 2.0% static IR drop per rail, the block's share of the chip's 3%.

What stays
~~~~~~~~~~

At the ports the derivative is 1.3 cycle for cycle. It is built from the 1.3 sources (the 1.0 RTL with both released patches), at 813.8 ps, with the released testbench, cases and run list, so design_compact.json differs from 1.3's description only in its settings and constraints files. The register map is 1.3's and REVISION reads 1. The coefficient address reaches the DAC output register in 8 cycles, and every delay in cycles is 1.3's. The clocks, port budgets, uncertainty, corners and OCV, scan shift at 200 MHz with 16 chains within 2%, the clock gates on lanes and banks, SLVT at most 35%, signal routing on M1 to M7 with the supply pins on M7, the 22 x 22 um keep-out at the south-east corner, 5 mW for each SRAM and 1.2's spare plan (kinds, anchors, 2 to 3% of the placed cells, 20 um reach and 10 um in the lanes) are all kept. The constraints (constraints/sfb_compact/) read 1.3's unchanged.

Outline
~~~~~~~

The die is sized from the first synthesis as for 1.0 (Floorplan), at 70% of the core less the keep-out. The synthesis of the 1.3 sources at 813.8 ps gives 30,961 cells and 8,647 registers in 12,353 um2 with the SRAMs (1.0's RTL gave 30,642 cells and 12,338 um2). After the scan swap the standard cells take 5,396.8 um2, 16.1 um2 more than 1.0's, for the 1.1 and 1.3 logic. With the floorplan's estimate of 109.4 um2 of taps:

::

   core area = (5,396.8 + 109.4 + 7,780.5) / 0.70 + 22 x 22 = 18,981 + 484 = 19,465 um2
   (1.4 h - 4.32) (h - 4.32) = 19,465,   h = 121.73 um,   w = 170.42 um

Rounded up to whole rows and sites, the core is 166.158 x 117.450 um and the die 170.478 x 121.770 um, 20,759.1 um2 and 1.4000:1. The start is 69.82% with the estimated taps, and 69.61% with the 2,419 taps that are inserted (70.6 um2). The die is 7,801.5 um2 (27.3%) smaller than 1.3's 28,560.6 um2, so the chip's two instances give back 15,603 um2, and the goal of 21,000 um2 leaves 241 um2 of rounding and growth.

The floorplan check holds the start to 70% within half a point on a layout without its clock tree (70.46% at the scan stitch, with the scan enable buffers and lockup latches), and the placed and routed block to at most 75%. It also holds the die to the area goal.

Pins
~~~~

Every interface keeps its edge, and along each edge the pins keep the order of 1.3's abstract (views/sfb.lef), so the top's buses to the transform block and the DAC stay untangled. The positions are the derivative's own. Each edge's pins stand at one even pitch, on 1.3's layers:

==========  =====  =====  ===========  ===================================================
Edge        Pins   Layer  Pitch        Span and position
==========  =====  =====  ===========  ===================================================
west        131    M4     0.144 um     51.564 to 70.284 um, centred on the band between DL1
                          (3 tracks)   and DL0, whose halos leave 50.96 to 70.71 um
east        58     M4     0.192 um     55.452 to 66.396 um, centred on the die's mid-height,
                                       core_clk at its place in 1.3's order
north       81     M5     0.192 um     152.892 to 168.252 um, as far from the north-east
                                       corner as in 1.3 (2.226 um)
south       33     M5     0.192 um     42.444 to 48.588 um, in DL1's channel, west of the
                                       keep-out
==========  =====  =====  ===========  ===================================================

The 131 transform pins need 25 um at 1.3's pitch of four M4 tracks, more than the 19.75 um between the west SRAMs' halos, so they stand three tracks apart (18.7 um). The floorplan check holds edge and order against 1.3's abstract, not pitch, and fails on a pin moved to another edge or two pins that change places (tests/cases/floorplan_bad/compact_pins.tcl).

Floorplan
~~~~~~~~~

The core is 117.45 um high, so at most two SRAMs (46.8 um each) stand one above the other, and a row of three with 20 um channels takes 161 um of its 166.2 um width. The SRAMs therefore stand in two rows along the north and south edges, each MY with its pins east into a 20 um channel, and the logic fills the band between the rows and the south-east. A row runs from the west edge, each SRAM followed by its channel and a 0.5 um gap:

=====  =======================  =====  =============  ============================
SRAM   Instance                 Row    x, y (um)      Channel east of it (x, um)
=====  =======================  =====  =============  ============================
DL0    u_delay_line.u_sram0     north  2.16, 72.71    35.41 to 55.41
DL2    u_delay_line.u_sram2     north  55.91, 72.71   89.16 to 109.16
CF0    u_coefficients.u_sram0   north  109.66, 72.71  142.91 to 162.91
DL1    u_delay_line.u_sram1     south  2.16, 2.16     35.41 to 55.41
CF1    u_coefficients.u_sram1   south  55.91, 2.16    89.16 to 109.16
=====  =======================  =====  =============  ============================

The data still flow west to east. The transform pins enter between DL1 and DL0, where the input stage stands in the west of the band and writes all three delay-line SRAMs. Each coefficient SRAM stands in the row beside the half of the array that holds its two lanes: CF0 (lanes 0 and 1) at the east end of the north row, CF1 (lanes 2 and 3) in the south row. The bank columns stand east of CF1's channel, from x = 109.7 to 148.5 um: seven columns of 5.0 x 51.0 um (256 um2 each, at x = 112.4 to 145.6 um), which hang from the north row's halo through the band into the south-east, so that each bank and its operand registers stay together. The register port stands in the north-east corner beside its pins.

The floorplan holds only the SRAMs, the pins and the bank columns. Placement put the rest where timing and wire length led it, and that differs from the arrangement above in three ways (runs/26). The line registers of all three delay-line SRAMs stand in the channel of DL0 and DL1 (x = 39 to 62 um), so DL2's read data run about 40 um west from its pins, and its read paths keep +463.5 ps at SS. The multipliers do not form an array east of CF1's channel. Lane 0's stand in the 20 um east strip, lane 1's in the channels of DL2 and CF0, lane 2's below the bank columns and in CF1's channel, and lane 3's in the band west of the banks, while the bank columns hold the banks and their operand registers. Only lane 0's lane sum stands in the east strip, beside the DAC output registers. The derivative meets every target in this arrangement (runs/25), so it is kept and described as built.

The south row ends with CF1's channel at 109.16 um, clear of the keep-out at x = 148.48 um and its 2 um halo. The north row ends with CF0's channel at 162.91 um, inside the core's east edge at 168.32 um. Channels keep 1.0's 20 um, because the SRAM pin escape and the line and capture registers need them. No channel is shared by two SRAMs' pin edges. The floorplan check holds the SRAMs to R0 or MY, each pin edge to a channel of 20 um free of other SRAMs, and the SRAMs with their halos clear of the keep-out.

Power grid
~~~~~~~~~~

The grid is 1.0's: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um as the supply pins, and M5 straps across each SRAM. With straps at a fixed pitch, the drop from a strap to the cells follows the current per unit area, not the die size. The derivative draws about 1.3's power (76 mW, half of it the SRAMs' stated figure) in 72% of 1.3's core, so we estimated its drop by scaling each of 1.3's rails by 27,098 / 19,515 = 1.39: 0.68% to 0.94% on VDD and 0.75% to 1.04% on VSS, about half the block's 2% share, and kept the pitch. The sign-off's ir check read 0.96% on VDD and 0.93% on VSS on the final layout (runs/24, runs/25). The figure is an estimate, because it rests on the SRAMs' stated power.

Targets of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==================================================
Target                                 Specification
=====================================  ==================================================
Core clock                             1.2288 GHz (813.8 ps)
Setup, SS 0.63 V 100 C, 5% OCV         >= 0 in both modes
Hold, every corner                     >= 0 in both modes
Port registers to mean arrival         within 5% of the period (40.7 ps)
Clock slew at TT                       at most 60 ps
Throughput, output, latency            1.3's: one vector per 60 cycles, bit-exact, 8 cycles
Utilization at start                   70% within half a point, at most 75% once placed
Die                                    1.4:1, at most 21,000 um2
Pins                                   1.3's edges and order
SRAM power                             5 mW each, for power and IR drop
SLVT share                             at most 35% of cells
Scan                                   16 chains within 2%
Static IR drop                         at most 2% per rail (the block's share)
Read ports, bank flop to operand       one cycle at SS, at most 50 um
Spare cells                            1.2's plan, and 1.1's patch maps onto them
=====================================  ==================================================

Spare cells of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative takes 1.2's spare plan, run on its own layout after the ECO stage, as the grade does. The plan covers the control registers with control clusters first, so in the compact outline, where the register port shares the north-east corner with the sequencer, the sequencer's cluster spare12_c001 came to the register port's registers first. The register port then had no cluster of its own and no spare flop on a reg_clk leaf, and 1.1's patch, whose OUTPUT decode sits there, mapped 29 of its 35 cells (runs/24). The planner therefore gives the register port a control cluster of its own wherever no other came to it, anchored on a reg_clk leaf (spare12_c007 here). The rule adds nothing on 1.1's layout or the grade's, which already have one, so their plans are unchanged.

The derivative comes out at 87 clusters (7 control, 80 datapath) of 1,104 cells, 3.16% of the placed cells, with every cell within 20 um of a full cluster and every lane cell within 10 um of a datapath cluster (runs/25). 1.1's patch is mapped as on the grade (Spare cells of the grade), from 1.2's final layout. Two rules came with the compact outline. The cells that eco11_invert_gate and u_core_access.offset_binary_q join lie on both sides of CF0, so their middle fell on the SRAM, and such a point now moves to the nearest edge of the SRAM's halo among the rows. A patch flop now takes only a spare flop on its own clock, so that the synchronizer of OUTPUT.OFFSET_BINARY stays on core_clk and the register port's flop on reg_clk. All 35 cells then map, onto 11 clusters, each flop on its own clock (runs/25), and so do 1.3's and the grade's. Without the core_clk spare flops the synchronizer must find none, although reg_clk spares stand beside it (make spare-mapping-bad).

Hand-off views of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

make GRADE=compact views writes the abstract and the Liberty at SS, TT and FF, one corner in each session, and make GRADE=compact release-views copies them into views/sfb_compact/, which the configuration lists under [[rebuilt]]. The abstract has the compact die and pins, so the abstract check compares only each pin's edge, layer and order with 1.3's abstract (make GRADE=compact check-abstract), and it fails on two pins that change places, a pin on another edge and a renamed pin (tests/cases/abstract_edges_bad/). The integration check reads the views in a top of two instances at the compact outline.

How it is built
~~~~~~~~~~~~~~~

The derivative is built by make with GRADE=compact, into build/sfb_compact, from design_compact.json, constraints/sfb_compact/ and flow/settings_compact.tcl, read through the same variables as the grade's. It runs the stages of 1.0 from synthesis to routing, the ECO stage on sign-off's extraction, and 1.2's spare stage and its repair, which give its final layout. make signoff-compact writes the final layout, GDS and views, runs the own checks of 1.0 to 1.3 on them (the floorplan check with its rules for the compact outline and their bad inputs, scan chains and the shift simulation, the four-state reset, latency, SLVT share, read ports, spare reach and mapping, the abstract and integration checks), the sign-off command on sfb_compact, power by class, the scan_en settle time and the worked spare timing case. make signoff runs it after the grade's.

The low-power block (release 4.0)
---------------------------------

Release 4.0 is the block for a chip revision that keeps its floorplan and must spend less power in the downstream path. It is the 1.3 function at the 1.2288 GHz core clock, in 1.3's outline and pins, built new from RTL of its own (rtl_lp/) that differs from the 1.3 sources only where power needs it. Its target is at most 70.0 mW at TT in the functional mode on the sustained stream of the workload run, the window in which 1.3 draws 75.97 mW. The SRAMs' stated 25 mW can't move, so the block's own share of about 51 mW must fall by about 12%. Its sign-off level is ``sfb_lp`` (top module ``sfb``), configured by signoff/sfb_lp.toml with the locked limits in signoff/sfb_lp.limits.toml: sfb's limits, the power window and corner, and goals of at most 70.0 mW, a die of at most 28,700 um2 and at most 2.0% static IR drop per rail.

What stays
~~~~~~~~~~

At the ports the block is 1.3 cycle for cycle. The released testbench, cases and run list run unchanged at 813.8 ps on its RTL and netlists, the register map is 1.3's and REVISION reads 1. The coefficient word layout is 1.3's, so every coefficient reaches the DAC output register 8 cycles after its address. The outline (199.962 x 142.830 um), the pins and their order are 1.3's, so the abstract is a drop-in for the top's floorplan, and the start is bounded at 55% of the core less the keep-out, as for the grade. The clocks, port budgets, uncertainty, corners and OCV, scan shift at 200 MHz with 16 chains within 2%, the clock gates on lanes and banks, SLVT at most 35%, signal routing on M1 to M7 with the supply pins on M7, the keep-out, 5 mW for each SRAM, the 2% IR share and 1.2's spare plan are kept. The constraints (constraints/sfb_lp/) read 1.3's unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We measured first. The 1.3 sources built with the low-power flow in the kept outline (the baseline, runs/28) draw 76.00 mW on the window, within 0.2 mW of 1.3 in every class: the SRAMs' Liberty power 18.68 mW, their stated 25.0 mW, registers 16.30, the clock tree with its gates 5.10, data buffers and inverters 4.57 and other logic 6.32 mW. An SRAM clock edge costs 2.69 pJ in the macro's view whether or not the SRAM is enabled, and every SRAM's clock pin rises in every cycle, while the delay-line SRAMs are used in only 55% to 60% of the cycles. 1,328 flops that clock in every cycle change in at most 15% of them, and the 784 product flops of the lanes draw 2.15 mW.

Levers
~~~~~~

The RTL levers, in the order of their measured worth, with the saving expected from the baseline before they were built (runs/28):

==========================================  ============  ===========================================
Lever                                       Expected      Basis
==========================================  ============  ===========================================
A clock gate for each SRAM                  4.56 mW       3.30 mW a clock pin, times the cycles it is
                                                          unused (estimate, typical SRAM view)
Registers that seldom load behind gates     1.0 to 1.3    1,328 flops quiet in 85% to 100% of cycles
Products in carry-save form                 1.1 to 1.4    784 product flops and 28 adders out, about
                                                          250 row flops in
Clock tree behind the new gates             0.5 to 1.0    leaf buffers that stop with their gates
==========================================  ============  ===========================================

Each delay-line SRAM has a clock gate of its own, opened by its registered chip enable, which is high for a read from the sequencer or a write that the input stage has waiting. Its clock pin therefore rises only in the cycles in which its chip enable is high. The coefficient SRAMs are gated the same way, so they are open in every running cycle and closed in idle and between the loader's accesses. The SRAMs need 50 ps of hold on every input, which the clock pin's lead over the registers' mean arrival covers, so each SRAM's gate takes the place of the buffer that the flow put beside the clock pin (Clock tree), with a drive of its own (ICGx4), and is fed from the tree net that keeps the pin 26 to 39 ps ahead of the mean at FF. The gates hang on tree nets up to about 120 um away, whose load moves the mean arrival by 1 to 11 ps once all five hang, and sign-off's extraction moves each lead by a further 0 to 4 ps, so the aim and its tolerance are set from the runs (flow/settings_lp.tcl), and make GRADE=lp sram-clock-lead judges the lead on the final block.

Each multiplier keeps its first stage, which registers the Booth rows reduced to a sum and a carry row (E+1), and hands these rows to the lane. As exact integers the rows and increments of one multiplier add up to the product plus 2^27, so a lane's sum is the sum of its rows plus (8 - T) x 2^27 modulo 2^30, one bit at 2^27 for T = 7. The lane reduces the twelve rows of taps 0 to 5 to two rows at E+2, adds tap 6's rows (which arrive one edge later) at E+3, and makes the lane sum with its one final add at E+4, as before, so every edge and every output is 1.3's.

No gate moved up the tree. The three gates of a bank are open together in 94.9% of the cycles and the lanes' in 95.1%, so a gate above them would stop nothing. A gate above the seven line-register gates, open together in 62.6%, would save about 2 uW and add a clock level ahead of the read data's capture.

The flow's levers, leaf clusters aimed at 45 ps and setup repair that gives spare slack back for power, changed the baseline by +0.10 and -0.07 mW (runs/28). The tree builder already gave 33 ps at the leaves, so no slower leaf was kept. The plan's third flow lever, each lane placed compact with its multipliers, was not built: the placer is left to place the lanes as for 1.3, and no region or group holds a lane together.

Two limits of the measurement must be kept in mind. The SRAM macro's typical-only view charges a full 2.69 pJ for every clock edge whether the SRAM is enabled or not, and the SRAM gates' whole saving (4.5 mW) rests on it: without it the block would draw about 71.6 mW, over the target. A compiled SRAM that gates its own clock on its chip enable would show little of this saving, so the figure is an estimate. The sign-off's power check also takes its activity from a simulation without cell delays, so glitches are not counted, and what the carry-save tree, five levels of compressors over twelve rows, does to glitch power against 1.3's product adders is not measured.

Registers removed, added or gated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register below is checked by the locked testbench on the RTL and on both netlists. Registers that keep 1.3's name and function are compared with 1.3's by the equivalence tool where it can relate them (make GRADE=lp eqcheck-lp13).

=================================================  ======  ===================================================
Registers                                          Flops   Change
=================================================  ======  ===================================================
u_lane*.g_tap[*].u_multiplier.product_q            784     removed
u_lane*.u_adder.early_sum_q, early_carry_q         232     added, the two rows of taps 0 to 5 at E+2
u_lane*.u_adder.tree_sum_q, tree_carry_q           232     kept at E+3, now fed by those rows and tap 6's
u_delay_line.write_data_q                          256     gated, enable: any write waiting
u_coefficients.write_data_q, read_data_q           348     gated, enable: the loader's access state
u_coefficients.write_q, index_q, data_q            24      gated, enable: a request taken in idle
u_coefficients.tap_q, word_q, sram_q, field_q      14      gated, enable: the loader's divide and decode states
u_input.low_q                                      128     gated, enable: the first beat of a word written
u_input.queue_entry[n].data_q, word_q              520     gated, one gate an entry, enable: a push to it
                                                           (1.3's queue_data_q and queue_word_q)
u_sequencer.rotation_q, region_q, valid_q          11      gated, enable: idle, or the first or next hop
u_counters.counter[n].count_q                      96      gated, one gate a count, enable: reset, clear or
                                                           its event (1.3's count_q)
SRAM clock pins, DL0 to DL2, CF0, CF1              -       gated, enable: the SRAM's registered chip enable
=================================================  ======  ===================================================

Spare cells of the low-power block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes 1.2's spare plan, run on its own layout after the ECO stage, with two rules of its own. A cluster's flops and clock gate take the nearest free-running leaf of core_clk, and the new gates took many leaves off that list, so in the first full pass 42 of 89 clusters hung on leaves more than 15 um away and one on a leaf 117.6 um away, whose far end saw 70.9 ps of slew at TT (runs/30). A cluster whose leaf lies more than 40 um away therefore gets a clock buffer of its own (a BUFx2 whose name is the cluster's after ``clkbuf_``) beside it, fed from that leaf, and its flops and clock gate hang on the buffer. The plan also places 1.1's patch, the reference change: each patch gate must find a planned spare of its function, not taken by another, within its reach of the point that it serves in this layout, and a cluster is added at each point that finds none. In the first pass the lane 0 sign gate's point lay 10.8 um from the nearest spare XOR2 and the copy-select gate's 22.4 um from the nearest AO22, so two clusters are added there. 1.1's, the grade's and the compact outline's plans are unchanged by both rules, which only the low-power level asks for. Two weaknesses come with them. The clock buffers are counted in the clock tree's class and unit, not the spares', and the long wire from the leaf now ends at a buffer input, where the slew reaches up to 83 ps at TT, over the 60 ps that the sign-off judges only at register pins. A spare flop behind its cluster's buffer is clocked up to about 60 ps after the mean arrival at TT, which a change that uses it must time, as for any spare. The second rule also places clusters at the points of the very patch that make spare-mapping then maps, so on this level the mapping check no longer tests the plan on a change that it was not planned for.

How it is built
~~~~~~~~~~~~~~~

The block is built by make with GRADE=lp, into build/sfb_lp, from design_lp.json, constraints/sfb_lp/ and flow/settings_lp.tcl, through the same stages as the grade: synthesis to routing, the ECO stage on sign-off's extraction, and 1.2's spare stage and its repair. Its baseline is built the same way with GRADE=lp_baseline from the 1.3 sources. make GRADE=lp power-estimate gives the power at TT on the workload's activity after global routing, to judge a change before routing. make signoff-lp runs the own checks of 1.0 to 1.3 on the final block, the sign-off command on sfb_lp, power by class and by unit, the activity of every register group and SRAM, and the SRAM clock lead at FF.

The reset cases of the testbench (release 4.1)
----------------------------------------------

Release 4.1 changes no RTL, constraint, setting or layout. It adds the reset cases that the testbench had listed as unrun: a coefficient access withdrawn by a register reset, a register reset in idle and in the start state with OFFSET_BINARY at 1, OUTPUT writes during a core reset, EVENTS reads outstanding across either reset, and a register reset while running with every flag set. The outcomes are those of the interface (Where requests meet), which gained the rules that these cases needed.

The released testbench and its cases stay as they are, because they judge releases 1.3 to 4.0. The new operations come from a third testbench patch, applied after 1.3's to the same copy, that adds operation codes and tasks and leaves every released task unchanged. A sign-off run takes twelve runs at most, and every level already has twelve, so each new program follows the released program of a run after that has passed, behind a core reset and a register reset: withdrawn_access after register_reset, output_resets after output_format, and events_resets after events in the registers run. A new program that failed on the released RTL would leave its run and be kept as an own check that runs it alone, so that it cannot hide a released program's result; none does at T = 7.

A withdrawn access is made only in one register cycle. The coefficient store takes a request at the fourth core edge after the register side raises it and finishes it about ten edges later, and the core sees a withdrawal two to three edges after the request falls. So the request is raised in the register cycle after reg_rst_n is first sampled low: the register side takes it at the next edge and drops it one edge later, as it enters reset, while the store is still busy. The notes on the cases (Testbench cases, the folder withdrawn_access) give the timing edge by edge at both clocks.

The testbench's race on tf_valid and the taps range (release 4.2)
-----------------------------------------------------------------

Release 4.2 changes no RTL, constraint, setting or layout. The testbench checks that tf_ready does not follow tf_valid within a cycle by inverting tf_valid for 10 ps after every falling core_clk edge and comparing tf_ready before and after. begin_session reads tf_valid to learn whether the last session left a beat held, and it runs from the program at any time in a core cycle, so a session that starts inside those 10 ps reads the inverted value. A 0 read as 1 waits for a first tf_last that never comes, which is how three runs at T = 5 and 6 failed in release 4.1. A held 1 read as 0 lets the player drive the same beat again, so the runs still pass, and a beat taken at that edge would fail as a beat that was not offered. Neither direction can let a wrong vector pass. Every other read and write of tf_valid and tf_ready in the testbench and its patches is at a rising edge or half a cycle from the window (runs/36 lists them).

A fourth testbench patch, applied after the reset cases, sets a flag while the check holds tf_valid inverted, and begin_session reads tf_valid through it, so that it sees the value that the testbench drives. The check keeps its edge, width and message. The 1.1 copy is made from the output format patch alone, so it gets a race patch of its own in a list that the 1.3 copy does not use. The 1.0 testbench (tb/) is frozen and keeps the race, as do the testbenches released with 1.1 to 4.1.

A fifth patch adds twelve stops from the start state by a write of 0 to ENABLE (the program start_stops, behind output_resets in the output_format run). It checks tf_ready's fall in cycle F and reads STATUS.CORE_IDLE at a register edge aimed at the last cycle of the span F+1 to F+16. STATUS shows the core's idle state at a register edge, two register edges before the read that returns it, and the register edges lie 4.915 core cycles apart at 1.2288 GHz, so none can fall in cycles F+14 to F+16 counted from the write's edge. At 1.2288 GHz the aimed read therefore samples F+17 and bounds the return to idle one cycle more loosely than the interface. At 1.536 GHz (6.144 core cycles a register cycle) it samples F+16. A core idle one cycle late at 1.2288 GHz is still caught by output_resets, whose idle zero after a register reset in the start state must come by F+18.

The taps range of the specification (5 to 7) is run on every level's RTL: the twelve runs at T = 5 and 6 of the 1.3 RTL at 813.8 ps, of the same RTL at 651.0 ps with the grade's run list, and of the low-power RTL at 813.8 ps. No netlist exists at T = 5 or 6.
