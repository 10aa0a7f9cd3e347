Run 13: release 1.1 from a clean checkout
=========================================

A clean clone of commit b86a90d, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8``. It rebuilt release 1.0 from the frozen RTL and flow, applied the 1.1 patch and repair, proved the patch, built the GDS and the views, ran every own check on the repaired block and then the whole sign-off, in 40.0 minutes:

::

   signoff exit 0 seconds 2403
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults

The rebuilt 1.0 database is the released one: its final DEF (eco.def) is byte for byte run 11's, and its ECO stage again resized one buffer for a -1.7 ps hold path at FF. The patched and the repaired DEF are byte for byte run 12's, so every figure of run 12 holds here, and the recorded figures of runs/signoff.csv were compared and met.

Own checks
----------

::

   eqcheck-eco       Verdict: EQUIVALENT (the patched, stitched 1.0 netlist against the 1.1 RTL)
   check_floorplan   utilization 50.9%, die 1.4000:1, keep-out clean, 16 chains of 539 to 543 flops
   scan_shift PASS   16 chains of 539 to 543 flops (within 2%) shift 0011 and a walking one
   reset_x PASS      rtl and eco_repair.v, ... to 64 register cycles after a second core reset with OUTPUT at 1
   latency PASS      coefficient address to DAC output 8 cycles in every lane and tap
   vt_share PASS     1379 of 33367 cells SLVT (4.1%)
   read_ports PASS   28 read ports, worst setup slack 642.1 ps at SS, longest path 26.9 um
   check_integration PASS   port timing at slow, typical, fast within 2% or 2 ps (largest 0.8 ps)
   power_classes PASS

Time of the ECO against a full build
------------------------------------

===============================================  ==========
Step, from the file times of this run            Time
===============================================  ==========
1.0: synthesis to detailed route                 5.1 min
1.0: extraction and its ECO stage                4.5 min
1.1: patch stage                                 20 s
1.1: extraction of the patched block and repair  4.9 min
GDS, views, own checks and the whole sign-off    26 min
===============================================  ==========

The 1.1 ECO takes 5.2 minutes against the 9.6 minutes of a full 1.0 build, and most of it is sign-off's extraction of the patched block, which the repair needs.

Figures
-------

The figures are run 12's (see its before-and-after table against run 11): setup at SS +46.4 ps (func) and +464.0 ps (shift); hold +2.2 ps at FF and at SS, +7.3 ps at TT; port skew 13.2 ps; 238 hold buffers; 33,367 placed cells; power 75.54 mW at TT; IR drop 0.68% VDD, 0.75% VSS; clock slew 36.5 ps at TT; frozen: 36 cells added, 0 removed, 0 resized, 0 moved, 73 nets rerouted.

Not run here: the mutant draw with another seed and the hand-written mutants of run 12, and CI, which ran on the head after the records were added.
