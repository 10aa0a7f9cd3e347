Run 22: release 2.0, the clean-checkout sign-off of both levels
===============================================================

A clean clone of commit 5a9748e, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8``. It rebuilt release 1.0 from the frozen RTL and flow, applied the 1.1 patch and repair, added the 1.2 spares and their repair, and made the 1.3 change in metal, each stage as in run 17. It then held the result to the release build's hashes, ran 1.3's own checks and its whole sign-off, and ran make signoff-1536, which built the 1.536 GHz grade from its RTL to GDS and views, ran its own checks and its whole sign-off. The run took 63 minutes and ended with exit 0:

::

   synth.v: OK  scan_stitch.def: OK  place_detail.def: OK  route_detail.def: OK  eco.def: OK  eco_patch.def: OK
   eco_repair.def: OK  spares.def: OK  spares_repair.def: OK  events_patch.def: OK  events_repair.def: OK
   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfb_1536: 30 passed; not applicable: frozen, antenna, levels, faults

Every hash of runs/release_1_3.sha256 matched, so 1.0 to 1.3 rebuilt byte for byte. The grade's final DEF, GDS and synthesized netlist equal those of runs 19 and 20, and the views of both levels equal the committed ones (rebuilt, 4 of 4 items each). Nothing was repaired in this run, because no target was missed.

Sign-off reports
----------------

Both whole runs passed every group: lock, size, structure, placement, design, bench (16 of 16), crossings (10 of 10), coverage, grid, parasitics, electrical (13 of 13), corners, slack (36 of 36), macros, equiv, rtl, lvs, constrained, exceptions, clocks, sdc, power, routing, gatesim (24 of 24), drc, mutants, ir, goals, record (19 of 19) and rebuilt, with frozen (7 of 7) for sfb. Antenna is not applicable because the kit has no antenna rules, and frozen is not applicable to the grade, which is a new layout.

========================================  ======================  ======================
Figure                                    sfb (1.3)               sfb_1536 (grade)
========================================  ======================  ======================
Period                                    813.8 ps                651.0 ps
Setup at SS, functional / shift           +46.3 / +464.0 ps       +38.7 / +307.4 ps
Hold at FF, TT, SS                        +2.0, +5.7, +3.4 ps     +2.4, +4.6, +4.6 ps
Port registers to mean arrival (worst)    14.9 ps                 16.3 ps (shift; func 14.0)
Clock slew at TT                          46.1 ps                 43.0 ps
Static IR drop                            0.75%                   1.04%
Power at TT on the workload               76.0 mW                 94.8 mW
Cells at synthesis                        30,956                  31,676
Wire length                               356,325 um              362,888 um
DRC violations                            0                       0
========================================  ======================  ======================

The SRAM figures in power and IR drop rest on the typical-only SRAM views and the stated 5 mW and 6.25 mW per SRAM, and are estimates.

Own checks
----------

=============================  =============================================  =============================================
Check                          sfb (1.3)                                      sfb_1536 (grade)
=============================  =============================================  =============================================
floorplan                      0 rules failed, 51.5% (at most 60% placed)     0 rules failed, 51.8% (at most 55%)
scan chains and shift          16 chains of 539 to 544 flops                  16 chains of 540 to 541 flops
reset, four-state              RTL and final netlist                          RTL and final netlist
latency                        8 cycles in every lane and tap                 8 cycles in every lane and tap
SLVT share                     4.0%                                           1.9%
read ports                     +642.1 ps, 26.9 um                             +490.5 ps, 28.2 um
spare reach                    1.2 layout 19.6 / 9.9 um; after 1.3 1,027      19.9 / 9.9 / 19.6 um
                               cells out of reach (listed)
spare mapping of 1.1's patch   35 of 35 (1.2), 35 of 35 on the spares left    35 of 35 on 11 clusters
abstract against 1.3's         (the released abstract)                        equal outside the obstructions
integration, two instances     1,122 figures a corner within 2% or 2 ps       1,122 figures a corner within 2% or 2 ps
scan_en to scan enable pins    1,910.3 ps, +1,989.2 ps at 5.0 ns              1,722.1 ps, +2,092.5 ps at 5.0 ns
spare timing case, reach       +62.6 to +10.5 ps (XOR2x2)                     +56.4 to -40.3 ps (XOR2x2), a report
power by class                 adds up to the command's figures               adds up to the command's figures
=============================  =============================================  =============================================

Each check with a bad input failed on it as expected, and so did make check-rebuilt on a changed hash. 1.3's proofs passed too (eqcheck-eco, and events-proof with equiv and rtl). The one listed miss is the reach of the spares left after 1.3 (tb/pending, spare_reach_used), whose count stayed at 1,027.

Power by class
--------------

=====================================  ==========  ==========  =====
Class at TT, on the workload           1.3, mW     grade, mW   ratio
=====================================  ==========  ==========  =====
SRAMs, Liberty power (estimate)        18.747      23.321      1.24
SRAMs, stated figure (estimate)        25.000      31.250      1.25
Registers                              16.191      20.119      1.24
Clock tree with its gates              4.957       6.245       1.26
Data buffers and inverters             4.357       5.315       1.22
Hold buffers                           0.028       0.035       1.25
Combinational cells                    6.390       8.157       1.28
Spare cells                            0.306       0.365       1.19
Total                                  75.977      94.806      1.25
=====================================  ==========  ==========  =====

Power rises with the clock, 1.25 times, at the same activity per cycle. 1.3's spare class holds its 27 used spares among its 1,159 cells.

Not run or open
---------------

The run was the only whole sign-off on the machine, and CI ran beside it on a clean clone of the same commit. The open items of both levels stand in the README. The grade's worked spare timing case is a report, not a pass or fail, and its reach case misses (-40.3 ps), so a multiplier bit fix on the grade goes one register later (specification, Spare cells of the grade).
