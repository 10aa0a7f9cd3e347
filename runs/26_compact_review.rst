Run 26: review of the built compact outline
============================================

A reviewer with no part in the work read the built derivative after the closure of run 25: the constraints and settings, the floorplan, power-grid and congestion scripts, the floorplan check, the spare planner and mapping, the records of runs 23 and 24, the stage logs and reports, and the sign-off report of run 25. The reviewer parsed the final DEF (and 1.3's) for where the cells landed, and ran OpenROAD sessions of its own on sign-off's extraction at SS, TT and FF in the functional mode and at SS and FF in shift. It changed nothing in the repository. Its seven findings are rows 72 to 77 of doc/design_review.rst, one of them high.

The spare mapping
-----------------

The high finding was in the closure's first fix of the spare mapping, which aimed each patch cell at the cell nearest all the others. That aim put the first stage of the OUTPUT.OFFSET_BINARY synchronizer at (48.2, 117.6) um, about 105 um from its data source, u_register_port.offset_binary_q at (151.3, 116.6) um, and the mapping, which had no clock rule, gave the second stage, a core_clk register, a spare flop anchored on reg_clk. The check passed a use that a metal-only change could not take. The fix (commit 9f209d5, runs/25) keeps the middle as the aim and moves it off the SRAMs, and holds each patch flop to a spare flop on its own clock. A new bad input without the core_clk spare flops must fail, and does, at every level.

Where the cells landed
----------------------

The reviewer's read-out of the final DEF, by median cell origin:

===================================  ==================================================
Cells                                Where they stand
===================================  ==================================================
Line registers of DL0 and DL1        the channel east of DL0 and DL1, x = 39 to 62 um
Line registers of DL2                the same channel, median x = 48.8 um, 40 um west of
                                     DL2's pin edge (1.3: in DL2's own channel, 89.1 um)
Banks and their operand registers    the bank columns, x = 112.4 to 145.6 um
Multipliers, lane 0                  the east strip, x = 146 to 167 um
Multipliers, lane 1                  taps 0 to 2 in DL2's channel (x = 96 to 106 um),
                                     taps 3 to 6 in CF0's channel (x = 151 to 163 um)
Multipliers, lane 2                  below the bank columns (y = 5 to 30 um) and in
                                     CF1's channel
Multipliers, lane 3                  the band west of the banks, x = 72 to 105 um
Lane sums                            lane 0 in the east strip; the others at (132, 15),
                                     (159, 97) and (102, 58) um
===================================  ==================================================

The floorplan holds only the SRAMs, the pins and the bank columns, and placement put the rest by timing and wire length. The derivative meets every target in this arrangement: setup +37.8 ps at SS on a multiplier of lane 1 in CF0's channel, DL2's read paths +463.5 ps, read ports at most 10.9 um. The specification now describes the layout as built (The compact outline, Floorplan), and so do runs/23 and runs/24. We did not add placement regions for the line registers or the lanes, since nothing that they would serve is missed, and a run to try them would have come after this release's sign-off.

The other findings
------------------

==================================  ======================================  =====================================
Finding                             Before                                  After
==================================  ======================================  =====================================
Overflow at global route (runs/23)  43 edges in one column at x = 110 um,   18 at x = 110 um, 19 at DL2's pin
                                    one track each; the first route's       edge, 3 at CF0's, three of them two
                                    lines quoted as final                   tracks over; both routes quoted
Clock tree (runs/24)                more leaves                             104 more trunk buffers and one more
                                                                            level; cause of the deeper trunk not
                                                                            shown
Setup at TT and FF (runs/24)        +247.5 and +309.7 ps, registers only    +246.3 and +284.7 ps, with outputs
1.3's port register spread          11.9 ps as if the worst mode            11.9 ps at SS func, 14.9 ps worst
IR estimate (specification)         1.04%, from VSS alone                   0.94% VDD, 1.04% VSS
Record cited before it existed      runs/25 in the specification            runs/25 written
==================================  ======================================  =====================================

The reviewer's shift-mode hold (+2.4 ps at FF, +9.6 ps at SS) differed from the report's, which equals the functional mode's to the last digit. Its sessions read the shift SDC alone, while the sign-off configuration gives the shift mode the functional ports' budgets, so in the sign-off the same port input path (tf_data[123] at FF) is the worst hold path in both modes.

Not read by the reviewer: the pictures, shift hold at TT, the scan, reset and gate-level simulations, and the grade's spare plan.
