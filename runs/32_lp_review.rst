Run 32: review of the built low-power block
===========================================

A reviewer with no part in the work read the low-power block as built after its second full pass (commit 299a0ee's flow with the SRAM lead aimed at 31 ps, runs/31): the constraints, the clock gates and their enables against 1.3's sources, the SRAM gates and their lead, the carry-save lanes, the spare plan's new rules, the floorplan and pictures, the worst paths, the power report, and the records and README against the reports. The reviewer ran only read-only analyses: timing sessions on the sign-off's extraction, Verilator simulations of the lanes, and scripts over the netlist, DEF and reports. Eight findings went into the project's review table (doc/design_review.rst, rows 83 to 90).

Found sound
-----------

- Every gated register group loads exactly when 1.3's did, by a comparison of each enable with 1.3's hold condition, and make GRADE=lp eqcheck-lp13 proves the five changed units equal to 1.3's register by register. The counters' gates open on reset.
- All 51 functional clock gates and 8,089 functional scan flops reach scan_en through buffers alone, with no inversion (traced in the final netlist).
- The multiplier with the lane adder gives the exact sum against a model over 2 million vectors for each of T = 5, 6 and 7, extremes included (-32768 x -2048), and the constant is (8 - T) x 2^27. The lane's stages keep +147.5 ps (E+2 rows) and +108.9 ps (final add) at SS.
- Each SRAM gate stands within 3 um of its SRAM's clock pin, its enable keeps at least +479 ps of setup and +47.9 ps of hold at FF, the SRAM read paths keep at least +244 ps at SS, and each SRAM's clock edges equal its chip-enable cycles.
- The constraints read 1.3's unchanged, with scan_en held at 0 in the functional mode, and the figures of run 30's record and the README match its report.

Findings and fixes
------------------

=====  ======  ====================================================================  ==========================================
Row    Sev.    Finding                                                               Fix
=====  ======  ====================================================================  ==========================================
83     medium  DL0's SRAM clock lead 25.1 ps at FF, under 26 ps                      aim chosen from trials of the tree stage
84     medium  the spare reach check failed on the clusters' own clock buffers       the check takes them (runs/31)
85     medium  up to 83 ps at the spare clock buffers' inputs, and their flops       stated, with the rule of use
               clocked about 60 ps late; 59.1 ps at the worst counted pin
86     medium  the 70 mW rests on the SRAM view's full clock energy in every cycle   stated as a limit of the estimate
87     low     glitches are not counted, and no record said so                       stated
88     low     run 30's lever table and worst hold path                              corrected
89     low     activity-groups checked nothing for row 79                            it now fails on an SRAM clock off its
                                                                                     chip enable, with a bad input
90     low     README open list, clock buffers' class, a settings comment, and the   corrected or stated
               mapping check no longer testing the plan on an unplanned change
=====  ======  ====================================================================  ==========================================

What was not done
-----------------

The spare clock buffers were not moved to the leaf's end and far clusters got no leaf of their own (row 85), and no timed simulation bounds the lanes' glitch power (row 87). A second reference change, to test the spare plan on a change it was not planned for, was not written (row 90).
