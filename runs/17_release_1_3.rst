Run 17: release 1.3 from a clean checkout
=========================================

A clean clone of commit 9c4e769, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8``. It rebuilt release 1.0 from the frozen RTL and flow, applied the 1.1 patch and repair, proved the patch, added the 1.2 spare cells and repaired after them, applied the 1.3 netlist patch to the spares and proved it before routing, routed it in metal with every other net held, judged it for repair, built the GDS and the views, ran the own checks on the final block and then the whole sign-off, in 61.9 minutes:

::

   PASS  equiv        6 of 6 items passed      (make events-proof, before routing)
   PASS  rtl          6 of 6 items passed      (make events-proof, before routing)
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 63

Every final DEF, from 1.0 (eco.def) through 1.1 (eco_patch.def, eco_repair.def) and 1.2 (spares.def, spares_repair.def) to 1.3 (events_patch.def, events_repair.def), is byte for byte that of the working build of run 16, so the figures of run 16 hold here: setup +46.3 ps (func) and +464.0 ps (shift) at SS, hold +2.0 ps at FF, +5.7 ps at TT and +3.4 ps at SS, port skew 14.9 ps, clock slew 46.1 ps, 75.98 mW, 0.75% IR drop, 34,529 placed cells. The generated tables of the specification (doc/used_spares.rst, doc/spare_reserve.rst) came out equal to the committed ones.

The sign-off's bench here is the release bench, with the events program inside test=registers. Coverage reached 99.6% of lines and branches. The mutant draw caught 29 of 30 (all) and 16 of 20 (control), its mutant in the new logic among them (lane 3 left out of SATURATED, caught by test=registers), and gatesim ran the twelve runs on the final netlist.

Own checks
----------

::

   1.1 patch proof   equivalent: the patched, stitched 1.0 netlist against the 1.1 RTL
   events-proof      equiv and rtl PASS on the patched 1.2 database before routing
   check_floorplan   0 rules failed; 16 chains of 539 to 544 flops
   scan_chains PASS  16 chains of 539 to 544 flops, 8836 scan flops, 0 off the chains, 195 spare flops off
   scan_shift PASS   16 chains of 539 to 544 flops (within 2%) shift 0011 and a walking one
   reset_x PASS      rtl and events_repair.v
   latency PASS      coefficient address to DAC output 8 cycles in every lane and tap
   vt_share PASS     1379 of 34529 cells SLVT (4.0%)
   read_ports PASS   28 read ports, worst setup slack 642.1 ps at SS, longest path 26.9 um
   spare_reach PASS  (1.2's DEF) 92 of 92 clusters full, worst reach 19.6 / 9.9 / 19.6 um
   spare_reach_used  1027 cells out of reach, listed in tb/pending at 1027
   spare_mapping PASS  35 of 35 patch cells on the spares left after 1.3
   spare_reserve PASS  948 spares left and 27 in use in 5 of 92 clusters
   used_spares PASS  27 of 27 spares placed in the table, worst distance 18.9 um
   check_integration PASS  port timing at slow, typical, fast within 2% or 2 ps (largest 0.8 ps)

Each check with a bad input failed on it as expected. The reach of the spares left after 1.3 is the one listed miss (tb/pending, spare_reach_used). make wiring-changes-bad was added to the sign-off target after this commit and was run on the working build only. CI (.ci/run) passed on a clean clone of the same commit with an empty HOME in 13.6 minutes, while this run shared the machine.
