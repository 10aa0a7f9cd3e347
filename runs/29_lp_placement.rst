Run 29: the low-power block placed and globally routed
=======================================================

The low-power RTL (clock gates at commit 775307e, carry-save lanes at 4c7f78d, both in e84e590) is built with ``make GRADE=lp THREADS=8`` into build/sfb_lp, with the flow of e29a10e, from synthesis to global routing. It met the aims for detailed routing in its first pass: setup at SS well above -41 ps in both modes with scan flops, clock gates, OCV and uncertainty, and no gcell edge short of tracks. No second placement was tried.

Synthesis and floorplan
-----------------------

================================  ==============  ==============
Synthesis, 813.8 ps               Baseline        Low-power RTL
================================  ==============  ==============
Cells                             30,961          28,030
Registers                         8,647           8,095
Clock gates                       32              51
Area, SRAMs included (um2)        12,353.4        12,018.5
Cells after the scan swap (um2)   5,396.8         5,021.6
================================  ==============  ==============

The carry-save lanes take 552 registers out (784 product flops out, 232 row flops in), and the gated groups lose their hold multiplexers, about 980 cells. The outline is 1.3's (199.962 x 142.830 um), and the start falls to 48.64% at the floorplan and 49.1% at the scan stitch, under the 55% bound. The floorplan check on the stitched layout passes every rule: the kept outline with 0 of 303 pins off the abstract's place, the keep-out, the SRAMs' orientation and channels, 16 chains of 505 to 506 flops, all 8,140 scan enables on scan_en (each new clock gate's test enable included), the layers, and 0.6% SLVT.

Clock tree
----------

Each SRAM's clock gate takes the place of the buffer that the flow puts beside the SRAM's clock pin. The gate is resized to ICGx4 and moved beside the pin, and its clock input is taken from the tree net that gives the pin its lead at FF, among nets up to 90 ps ahead of the mean. The tree builder had given each gate a leaf buffer of its own, which then fed nothing, and the flow removes it:

::

   cts: core_clk mean arrival at FF 127.1 ps before the SRAM moves, 137.9 ps after
   cts: u_coefficients.u_sram0.u_macro clock lead at FF 36.6 ps
   cts: u_coefficients.u_sram1.u_macro clock lead at FF 32.4 ps
   cts: u_delay_line.u_sram0.u_macro clock lead at FF 38.3 ps
   cts: u_delay_line.u_sram1.u_macro clock lead at FF 41.5 ps
   cts: u_delay_line.u_sram2.u_macro clock lead at FF 39.9 ps

The gates' clock inputs hang on trunk nets 36 to 120 um away in the first trials, because few leaf nets arrive early enough for the gate's larger delay, so each gate has a long clock wire of its own. Two leads lie above the 39 ps that the specification keeps, on the tree's estimates. The lead is judged on the final block's FF extraction (make GRADE=lp sram-clock-lead, run 30).

Timing after global routing
---------------------------

=======================================  ===============  ===============
Figure                                   Baseline         Low-power RTL
=======================================  ===============  ===============
Setup at SS, func                        +25.0 ps         +32.1 ps
Setup at SS, shift                       over +2 ns       over +2 ns
Hold, after repair                       +4.7 ps          +4.6 ps
Hold buffers (tree and global route)     251              363
Gcell edges over the adjusted capacity   23, free tracks  22, free tracks
Cell area (um2)                          13,582           13,164
=======================================  ===============  ===============

The worst functional path is the lane's final add (u_lane2.u_adder.sum_q[29], +32.1 ps), followed by the rounding stage's overflow flags (+35.2 ps). The carry-save stage that replaced the product adders, from the multipliers' rows to the lane's E+2 rows, keeps more than +150 ps. 273 of the 363 hold buffers stand on the input ports at their 0 ps minimum budget and 71 on scan paths, as on the baseline. The congestion map (``make GRADE=lp runs/lp_congestion.png``) reads 23% to 45% mean use in the SRAM channels, DL2's the busiest (p99 82%, 10 gcells over 90%), and 38% in the band.

Power estimate
--------------

``make GRADE=lp power-estimate`` times the global-routed block at TT with the sign-off's own activity of the window, simulated on the stage's netlist, and wires estimated from the placement:

===============================  =========  ===============  ===============
Estimate after global routing    Baseline   Clock gates      All levers
===============================  =========  ===============  ===============
Registers (sequential)           16.4 mW    14.5 mW          13.1 mW
Logic (combinational)            10.9 mW    10.7 mW          10.5 mW
Clock tree                       4.2 mW     3.3 mW           3.1 mW
SRAMs, Liberty                   17.2 mW    12.6 mW          12.6 mW
SRAMs, stated                    25.0 mW    25.0 mW          25.0 mW
Total                            73.70 mW   66.11 mW         64.23 mW
Sign-off, routed                 76.00 mW   68.33 mW         run 30
===============================  =========  ===============  ===============

The estimate reads 2.2 to 2.3 mW under the sign-off figure of the same build, mostly the routed wires' capacitance and the hold buffers that detailed routing adds, and the saving between two builds to within 0.1 mW (7.59 against 7.67 mW for the clock gates). The gates' build is the low-power RTL of 775307e alone, routed and judged with ``--only placement,power,ir,slack,clocks,electrical``. The carry-save lanes add 1.88 mW of saving to the estimate, within the 1.1 to 1.4 mW expected plus the clock tree's share.

What was not run
----------------

The estimate is not the sign-off's figure and decides nothing. No placement region or group was tried to keep each lane compact with its multipliers, which the plan lists as a flow lever. The placed layout was not judged by the sign-off command here; run 30 is its first whole sign-off.
