Run 15: release 1.2 from a clean checkout
=========================================

A clean clone of commit 21b677f, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8``. It rebuilt release 1.0 from the frozen RTL and flow, applied the 1.1 patch and repair, proved the patch, planned and added the 1.2 spare cells and repaired after them, built the GDS and the views, ran every own check on the final block and then the whole sign-off, in 43.8 minutes:

::

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 205 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults

The rebuilt databases are the ones of run 14: the final DEFs of 1.0 (eco.def), of the 1.1 patch and repair (eco_patch.def, eco_repair.def) and of 1.2 (spares.def, spares_repair.def) are byte for byte those of the working build, so every figure of run 14 holds here, and the recorded figures of runs/signoff.csv were compared and met.

Own checks
----------

::

   eqcheck-eco       Verdict: EQUIVALENT (the patched, stitched 1.0 netlist against the 1.1 RTL)
   check_floorplan   0 rules failed; 16 chains of 539 to 543 flops, 198 spare flops off the chains
   scan_chains PASS  16 chains of 539 to 543 flops, 8836 scan flops, 0 off the chains
   scan_shift PASS   16 chains of 539 to 543 flops (within 2%) shift 0011 and a walking one
   reset_x PASS      rtl and spares_repair.v
   latency PASS      coefficient address to DAC output 8 cycles in every lane and tap
   vt_share PASS     1379 of 34529 cells SLVT (4.0%)
   read_ports PASS   28 read ports, worst setup slack 642.1 ps at SS, longest path 26.9 um
   spare_reach PASS  92 of 92 clusters full, 1159 spare cells (3.36%), worst reach 19.6 / 9.9 / 19.6 um
   spare_mapping PASS  35 of 35 patch cells on spares of 11 clusters
   spare-reach-bad, spare-mapping-bad   failed on their bad inputs, as they must
   check_integration PASS   port timing at slow, typical, fast within 2% or 2 ps
   power_classes PASS
   spare_timing_case  slack before 62.6 ps, after 10.5 ps, cost 52.0 ps, spare spare12_d036_xor2 at 8.6 um

Time of each release's work
---------------------------

===============================================  ==========
Step, from the file times of this run            Time
===============================================  ==========
1.0: synthesis to detailed route                 4.9 min
1.0: extraction and its ECO stage                4.9 min
1.1: patch, extraction and repair                5.0 min
1.2: plan, spare stage, extraction and repair    5.5 min
GDS, views, own checks and the whole sign-off    23.6 min
===============================================  ==========

Not run here: the one-cluster trial and the review's probes of run 14, and CI, which ran on the head after the records were added.
