Run 27: release 3.0, signed off from a clean checkout with all three levels
===========================================================================

A clean clone of commit 9f209d5, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8``. It rebuilt release 1.0 from the frozen RTL and flow, applied the 1.1 patch and repair, added the 1.2 spares and their repair, and made the 1.3 change in metal, as in run 22. It held the result to the release build's hashes, ran 1.3's own checks and its whole sign-off, then ran make signoff-1536, which built the 1.536 GHz grade to GDS and views and held its netlist, final DEF and GDS to release 2.0's, and make signoff-compact, which built the compact outline to GDS and views. Each level's own checks and whole sign-off followed its build. The run took 88.6 minutes and ended with exit 0:

::

   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfb_1536: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfb_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Rebuilds
--------

Every hash of runs/release_1_3.sha256 matched, so 1.0 to 1.3 rebuilt byte for byte, and so did the grade's three files in runs/release_2_0.sha256:

::

   cd build/sfb_1536 && sha256sum --check --strict runs/release_2_0.sha256
   synth.v: OK
   spares_repair.def: OK
   sfb.gds: OK

The compact outline's synthesized netlist, final DEF and GDS equal those of the build of runs 25 and 26. The views of all three levels equal the committed ones (rebuilt, 4 of 4 items each), and the figures of all three lie within 2% of runs/signoff.csv (record, 19 of 19 items each). Each rebuild check failed on a list with one hash changed, as it must.

Figures
-------

================================  ===============  ===============  ===============
Figure (sign-off, 8 threads)      sfb (1.3)        sfb_1536         sfb_compact
================================  ===============  ===============  ===============
Core clock                        813.8 ps         651.0 ps         813.8 ps
Setup at SS, func                 +46.3 ps         +38.7 ps         +37.8 ps
Setup at SS, shift                +464.0 ps        +307.4 ps        +431.9 ps
Hold at FF                        +2.0 ps          +2.4 ps          +1.8 ps
Hold at TT                        +5.7 ps          +4.6 ps          +6.4 ps
Hold at SS                        +3.4 ps          +4.6 ps          +5.6 ps
Port registers to mean arrival    14.9 ps          16.3 ps          16.1 ps
Clock slew at TT                  46.1 ps          43.0 ps          39.7 ps
Static IR drop                    0.75%            1.04%            0.96%
Power at TT, workload             76.0 mW          94.8 mW          77.0 mW
Wire length                       356,325 um       362,888 um       341,817 um
Placed cells                      34,529           35,496           34,917
Die                               28,560.6 um2     28,560.6 um2     20,759.1 um2
Read ports: slack, longest        +642.1, 26.9 um  +490.5, 28.2 um  +634.0, 10.9 um
scan_en settles in                1.91 ns          1.72 ns          1.67 ns
================================  ===============  ===============  ===============

The IR drop and power figures rest on the SRAMs' typical views and stated power, so they are estimates, and so are the read-port slacks.

Own checks
----------

Every own check passed at every level, and each bad input failed as it must (45 such lines in the log), with the one listed miss of 1.3: after 1.3, 1,027 cells have no spare of every kind within reach (spare_reach_used, tb/pending, unchanged). The spare mapping ran with the clock rule of run 25 at every level:

::

   spare_mapping PASS: 35 of 35 patch cells on spares of 11 clusters      (1.3, and after 1.3 on the spares left)
   spare_mapping PASS: 35 of 35 patch cells on spares of 11 clusters      (grade)
   spare_mapping PASS: 35 of 35 patch cells on spares of 11 clusters      (compact outline)
   abstract PASS: outline, 305 pins and their order equal the released abstract's                                  (grade)
   abstract PASS: 303 pins on the released edges and layers in the released order (58 east, 81 north, 33 south, 131 west)  (compact outline)
   check_integration PASS: pins, supply straps, keep-out and port timing at slow, typical, fast within 2% or 2 ps  (each level)

After the run, runs/release_3_0.sha256 recorded the compact outline's netlist, final DEF and GDS from this build, and make signoff-compact now holds a rebuild to them (commit 9499af0), as make signoff-1536 holds the grade to release 2.0's.

Not run here: anything beyond make signoff; CI ran on its own clean clone.
