Run 24: the compact outline, first full pass and whole sign-off
================================================================

Run 23's placement was taken through the clock tree, routing, the ECO stage on sign-off's own extraction, 1.2's spare cells and their repair, and the GDS (``make GRADE=compact THREADS=8 build/sfb_compact/sfb.gds``, 6.2 minutes from synthesis), with the scripts of commit 65cdeef. ``make GRADE=compact THREADS=8 grade-signoff`` then ran the own checks, the whole sign-off of ``sfb_compact``, power by class and the late checks. The sign-off failed on one item alone, record, because runs/signoff.csv had no row for the new level, and one own check failed: 1.1's patch mapped onto the spares for 29 of its 35 cells. A second whole run with ``--record`` ended in SIGNOFF PASS, with the same figures, and its rows are committed. Nothing was repaired between the two runs.

Stages
------

====================  ==================================================================
Stage                 Result
====================  ==================================================================
clock tree            +28.7 ps setup, 3 hold buffers; 278 port buffers (HB1xp67)
global route          +29.8 ps; 43 edges one track over the adjusted capacity, all with
                      free tracks (run 23)
detailed route        0 router violations; +34.9 ps setup, +2.3 ps hold at FF
eco                   on sign-off's extraction of route_detail: +37.9 ps setup, +2.0 ps
                      hold, nothing to repair, written out unchanged
spares                86 clusters (6 control, 80 datapath), 1,072 cells, 3.07% of the
                      placed cells; 1,509 cells added with their ties, 331 nets rerouted
spares_repair         hold at FF: one endpoint (-2.2 ps at SS in both modes), 1 hold
                      buffer, 2 nets rerouted; +34.9 ps setup, +2.5 ps hold
whole sign-off        28 checks passed, record failed (first run, 24 min with the own
                      checks); SIGNOFF PASS with --record (second run, 8.8 min)
====================  ==================================================================

Sign-off report
---------------

The second run (``signoff run signoff/sfb_compact.toml --record``):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS sfb_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run's lines were the same except ``ERROR record 0 of 1 items passed`` (runs/signoff.csv has no row for sfb_compact). The mutants check lists four surviving control mutants in sfb_core_access.sv and sfb_coefficient_store.sv as notes. They are the 1.3 sources' and the released bench's, which sfb's sign-off runs too.

Failures by class
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Class
     - First cause
     - Next
   * - record (sign-off)
     - A new level has no row in runs/signoff.csv.
     - rows recorded with --record, then SIGNOFF PASS
   * - spare mapping (own)
     - 29 of 35 patch cells map. The register port shares the north-east corner with the sequencer, whose control cluster spare12_c001 reached the register port's registers first. The plan then has no cluster of the register port, so no spare flop on a reg_clk leaf there, and one control mix holds too few gates for the patch's OUTPUT decode. eco11_invert_gate, eco11_read_output_gate, eco11_refused_next_gate, eco11_select_gate, eco11_write_select_gate and u_core_access.offset_binary_q find no spare within 20 um.
     - a register-port cluster of its own, in the closure of release 3.0
   * - spare timing case (own)
     - It needs the level's worst setup slack from runs/signoff.csv.
     - passes once the rows are committed

Every other own check passed on the final layout: the floorplan check and its three bad inputs, scan chains (16 of 540 to 541 flops) and the shift simulation through every chain, the four-state reset on the RTL and the final netlist, latency (8 cycles), SLVT share (1,891 of 34,885 cells, 5.4%), read ports (+634.0 ps worst, 10.9 um longest; 1.3: 26.9 um), spare reach (every cell within 19.6 um of a full cluster, every lane cell within 9.9 um), scan_en settling in 1,667 ps (2,130 ps to spare; a 2.5 ns tester misses by 369.6 ps, as it must) and power by class.

Timing by mode and corner
-------------------------

=================================  ================  ================  ================
Figure, sign-off extraction        SS                TT                FF
=================================  ================  ================  ================
Setup, func                        +37.8 ps          +246.3 ps         +284.7 ps
Setup, shift                       +430.8 ps         +535.7 ps         +592.3 ps
Hold, func                         +5.6 ps           +6.4 ps           +1.8 ps
Hold, shift                        +5.6 ps           +6.4 ps           +1.8 ps
Port registers to mean arrival     16.1 ps           11.0 ps           8.1 ps
=================================  ================  ================  ================

Setup is the worse of the register and output paths (at FF, dac_data[38]). Hold in shift equals hold in func, because the configuration gives the shift mode the functional ports' budgets, so the same port input path is the worst in both. The port register spread is within the 40.7 ps allowed, and reg_clk's within 0.5 ps. The worst setup path is a multiplier's second stage (lane 1, tap 3); the worst hold path is tf_data[123] to its input register at FF, one of the port inputs with a 0 ps hold bound. Clock slew at TT is 39.7 ps at worst (60 ps allowed).

Against 1.3
-----------

==================================  ================  ================
Figure                              compact           1.3 (run 22)
==================================  ================  ================
Die                                 20,759.1 um2      28,560.6 um2
Setup at SS, func                   +37.8 ps          +46.3 ps
Hold at FF                          +1.8 ps           +2.0 ps
Port registers at SS, func          16.1 ps           11.9 ps
Port registers, worst mode          16.1 ps           14.9 ps
Mean port register arrival at SS    236.5 ps          216.9 ps
Clock tree cells                    635               442
Hold buffers                        358               241
Wire length (sign-off)              341,783 um        355,747 um
Static IR drop, VDD and VSS         0.96%, 0.93%      0.68%, 0.75%
Power at TT, workload               77.0 mW           76.0 mW
Cell area (sign-off)                5,871 um2         5,823 um2
Utilization, core less keep-out     72.1%             51.5%
==================================  ================  ================

The IR drop came out at 0.96% on VDD and 0.93% on VSS, against estimates of 0.94% and 1.04% scaled from 1.3's rails, and under half the block's 2% share, so the strap pitch stays. The mean drop on VDD grew 71% over 1.3's (0.91 to 1.55 mV), more than the 39% that the area alone predicts, while the worst stays well inside the share. It rests on the SRAMs' stated power and is an estimate. The wire is 3.9% shorter. The clock tree has 193 more cells and arrives 19.6 ps later at the port registers. Of its 582 core_clk buffers 452 drive leaves (1.3: 393 and 367), and it has eight levels where 1.3 has seven, so the 104 more trunk buffers and the extra level, not the extra leaves, make most of the difference and the later arrival (cts.log). We take the trunks' detours around the two SRAM rows as the likely cause, but have not shown it. Clock slew and the port spread hold with margin.

Power by class at TT on the workload (make GRADE=compact power-classes; the SRAM rows are estimates):

==========================  =========  ========  ========
Class                       instances  compact   1.3
==========================  =========  ========  ========
SRAMs, Liberty power        5          18.51 mW  18.75 mW
SRAMs, stated figure        5          25.00 mW  25.00 mW
registers                   8,650      16.36 mW  16.19 mW
clock tree                  635        6.03 mW   4.96 mW
data buffers and inverters  6,445      4.33 mW   4.36 mW
hold buffers                358        0.04 mW   0.03 mW
combinational cells         17,725     6.46 mW   6.39 mW
spare cells (1.2)           1,072      0.29 mW   0.31 mW
total                                  77.02 mW  75.98 mW
==========================  =========  ========  ========

The routed compact outline, west to east: the west SRAMs with the transform pins between them, the band, the second SRAM of each row, and the bank columns east of CF1's channel, with the multipliers spread over the channels and the band (runs/26); CF0 in the north-east, the keep-out at the south-east corner (runs/compact_routed.png):

.. image:: compact_routed.png
   :alt: the routed compact outline

Not run here: the views and the integration check of the compact outline, which belong to its release; a review of the built derivative.
