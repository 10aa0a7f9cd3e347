Run 33: release 4.0, signed off from a clean checkout with all four levels
==========================================================================

A clean clone of commit 2e57a71, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8``. It rebuilt release 1.0 from the frozen RTL and flow, applied the 1.1 patch and repair, added the 1.2 spares and their repair, and made the 1.3 change in metal, as in runs 22 and 27, and held the result to the release build's hashes. Then make signoff-1536 and make signoff-compact built the 1.536 GHz grade and the compact outline to GDS and views and held them to the hashes of releases 2.0 and 3.0, and make signoff-lp built the low-power block to GDS and views. Each level's own checks and whole sign-off followed its build. The run took 95.4 minutes and ended with exit 0:

::

   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfb_1536: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfb_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfb_lp: 30 passed; not applicable: frozen, antenna, levels, faults

Rebuilds
--------

Every hash of runs/release_1_3.sha256 matched, so 1.0 to 1.3 rebuilt byte for byte with the flow changes of release 4.0, and so did the grade's and the compact outline's three files each (runs/release_2_0.sha256, runs/release_3_0.sha256). The low-power block's synthesized netlist, final DEF and GDS equal those of the build of run 31's final layout:

::

   36a790fb606ee759e9696e66adf3606cb2e0e7fcd05af60fefcc3c9e1c41c6b6  synth.v
   ec738c82bf7ba8869f876b2e230bfa541aa13929f38a9be7d16acfb708795983  spares_repair.def
   e3bead94c053a23d77eaf0f2d6526b9365ba610ef2b19eb2b80a42787422e04a  sfb.gds

After the run, runs/release_4_0.sha256 recorded these three files from this build, and make signoff-lp now holds a rebuild to them, as make signoff-compact holds the compact outline to release 3.0's. The views of all four levels equal the committed ones, and every level's figures lie within 2% of runs/signoff.csv.

Figures
-------

================================  ===============  ===============  ===============  ===============
Figure (sign-off, 8 threads)      sfb (1.3)        sfb_1536         sfb_compact      sfb_lp
================================  ===============  ===============  ===============  ===============
Core clock                        813.8 ps         651.0 ps         813.8 ps         813.8 ps
Setup at SS, func                 +46.3 ps         +38.7 ps         +37.8 ps         +63.1 ps
Setup at SS, shift                +464.0 ps        +307.4 ps        +431.9 ps        +450.6 ps
Hold at FF                        +2.0 ps          +2.4 ps          +1.8 ps          +2.4 ps
Hold at TT                        +5.7 ps          +4.6 ps          +6.4 ps          +7.8 ps
Hold at SS                        +3.4 ps          +4.6 ps          +5.6 ps          +11.4 ps
Port registers to mean arrival    14.9 ps          16.3 ps          16.1 ps          12.4 ps
Clock slew at TT                  46.1 ps          43.0 ps          39.7 ps          49.4 ps
Static IR drop                    0.75%            1.04%            0.96%            0.68%
Power at TT, workload             76.0 mW          94.8 mW          77.0 mW          67.1 mW
Wire length                       356,325 um       362,888 um       341,817 um       361,500 um
Placed cells                      34,529           35,496           34,917           31,923
================================  ===============  ===============  ===============  ===============

The IR drop and power figures rest on the SRAMs' typical views and stated power, so they are estimates. The low-power block's power also rests on that view's clock energy in every cycle, and no level's power counts glitches.

Own checks
----------

Every own check passed at every level, and each bad input failed as it must (62 such lines in the log), with the one listed miss of 1.3: after 1.3, 1,027 cells have no spare of every kind within reach (spare_reach_used, tb/pending, unchanged). On the low-power block:

::

   sram_clock_lead PASS: every SRAM clock pin 26 to 39 ps ahead of core_clk's mean arrival at FF (123.7 ps)
   spare_reach PASS: 93 of 93 clusters full (11 control, 82 datapath), 1254 spare cells (3.93%), worst reach 19.8 / 9.8 / 19.8 um
   spare_mapping PASS: 35 of 35 patch cells on spares of 9 clusters
   read_ports PASS: 28 read ports, worst setup slack 641.7 ps at SS (bank 0 lane 1), longest path 18.6 um (bank 6 lane 1)
   abstract PASS: outline, 305 pins and their order equal the released abstract's
   check_integration PASS: pins, supply straps, keep-out and port timing at slow, typical, fast within 2% or 2 ps
   vt_share PASS: build/sfb_lp/spares_repair.v, 406 of 31923 cells SLVT (1.3%, at most 35%)
   activity_groups PASS: each SRAM's clock edges equal its chip-enable cycles

Not run here: anything beyond make signoff; CI ran on its own clean clone of the same commit (16.8 minutes, exit 0).
