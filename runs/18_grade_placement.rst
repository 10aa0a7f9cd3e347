Run 18: the 1.536 GHz grade from its RTL to placement
=====================================================

The grade is built with ``make GRADE=1536 THREADS=8 place`` from the 1.3 sources (the 1.0 RTL with both released patches, which ``make eco13-sources`` writes), in build/sfb_1536, at commit 958da4c. Every stage up to detailed placement ran in under a minute. The placement meets the 651.0 ps period with +40.6 ps of worst setup slack at SS, well inside the aim of -33 ps or better before routing, so the RTL is not changed for the grade (specification, The 1.536 GHz grade).

Baseline bench
--------------

Before any layout work the bench of the grade (the 1.3 testbench at 0.651 ns, with enable_disable_1536 in place of enable_disable) ran on the 1.3 RTL. All twelve runs passed in Verilator and in the simulator (``make GRADE=1536 sim-verilator sim-poppy``), and the released enable_disable at 651.0 ps failed first with "program late for cycle L+243" (``make GRADE=1536 sim-verilator-enable_disable``), as the plan expected. The sign-off's own bench of ``sfb_1536`` passed in the grade's first whole run (run 19) on the same sources:

::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_cycles_per_vector=60 bench_underruns=0

First synthesis
---------------

=============================  ===================  ===================
Synthesis                      grade, 651.0 ps      1.0 RTL, 813.8 ps
=============================  ===================  ===================
Cells                          31,681               30,642
Registers                      8,647                8,640
Area, SRAMs included (um2)     12,425               12,338
Estimated worst slack (ps)     -76.3                -122.6
SLVT cells                     1,810 (5.7%)         1,737 (5.7%)
=============================  ===================  ===================

The estimate uses ideal clocks and fan-out wires before any repair. Its worst paths on the grade are the reset synchronizer to tf_ready (-17.5 ps) and the OR chain of the hop-phase counter (-15.2 ps). Both close at placement, because repair sizes them once the real wires are known. The grade's synthesis costs 87 um2 and 1,039 cells more than the 1.0 RTL at its own period.

Floorplan
---------

The floorplan takes the die and every signal pin from views/sfb.lef. The start is 50.34% of the core less the keep-out (5,468.3 um2 of cells after the scan swap, 147.8 um2 of taps and 7,780.5 um2 of SRAMs, specification, Starting utilization). The SRAMs and the window bank regions stand exactly where 1.3 placed them (the same DEF coordinates). The floorplan check on the placed DEF:

::

   PASS utilization: 50.8% of the core less the keep-out (at most 55%)
   PASS outline: die 199.962 x 142.830 um, 1.4000:1 (1.4 within 0.0030)
   PASS kept_outline: die 199.962 x 142.830 um against 199.962 x 142.83; 0 of 303 pins off the abstract's place
   PASS keepout: 0 cells or rows and 0 wires below M5 inside; obstructions on M1 M2 M3 M4
   PASS chains: 16 chains of 540 to 541 flops, 0 scan flops off the chains
   PASS slvt: 595 of 33538 cells SLVT (1.8%, at most 35%)

With tests/cases/floorplan_bad/grade_crowded.tcl the check fails, as it must (``make GRADE=1536 check-floorplan-grade-bad``):

::

   FAIL utilization: 55.7% of the core less the keep-out (at most 55%)
   FAIL kept_outline: ... 1 of 303 pins off the abstract's place {tf_data[0] M4 {0.000 56.976 0.084 57.000}}

Placed timing
-------------

==================================  ===================  ===================
Stage, SS with 5% OCV               grade, 651.0 ps      1.3, 813.8 ps
==================================  ===================  ===================
Global placement, before repair     -47.7 ps (TNS -459)  +51.3 ps
Detailed placement                  +40.6 ps (TNS 0)     +38.4 ps
Placed area (um2)                   13,528               13,445
Placed cells                        33,538               32,501
SLVT cells, placed                  595 (1.8%)           1,995 (6.1%)
==================================  ===================  ===================

Worst setup endpoints by class after detailed placement (reports/place_detail_ends.txt, core_clk group):

==============================================  ===============  ===============
Class                                           grade            1.3
==============================================  ===============  ===============
Multiplier, second stage (product_q)            +40.6 ps         +42.0 ps
Multiplier, first stage (sum_q)                 +44.4 ps         not in the worst 15
Lane, shift, round and range (overflow_q)       +45.1 ps         +61.0 ps
Lane adder (sum_q)                              +53.8 ps         +38.4 ps
==============================================  ===============  ===============

At 813.8 ps the multiplier's second stage arrives at about 715 ps. Synthesized for 651.0 ps it arrives at 556 ps, because synthesis builds its carry networks by timing at the period it is given. The classes lie within 13 ps of each other, so no one stage holds the block back, and no RTL change was made. The SLVT share falls at placement on the grade while it rises on 1.3, which we have not explained. Both stay far below the 35% bound.

The placed grade, west to east: delay-line SRAMs, the MAC array with the window banks, the DAC registers; coefficient SRAMs on the south edge and the keep-out at the south-east corner (runs/grade_placed.png):

.. image:: grade_placed.png
   :alt: the placed 1.536 GHz grade

Rebuild of releases 1.0 to 1.3
------------------------------

The grade's variables touch shared scripts (flow/settings.tcl, flow/floorplan.tcl, flow/spares.tcl, flow/hold_classes.tcl, the constraints and the Makefile). Releases 1.0 to 1.3 were rebuilt with them (``make THREADS=8 events-repair`` with the stage scripts of commit 958da4c) and compared with a build of the 1.3 release commit 9c4e769 in a clone of its own. Every DEF from the scan stitch to 1.3's final layout, and the synthesized netlist, came out byte for byte the same:

::

   66fa335226e3d86104814bdf1b0916d4fd5dde72412a7f6d9c4fa71c7a0e3c62 eco.def           (1.0)
   75bb143f0e926f0a3a2239e45208c3092ccb4ad9d6054f66534c8580952deb23 eco_patch.def     (1.1)
   cc37cb0ad41cfad76b8c5ea6c5ece13e8a1a361e24fde3578afec51f507ce5cc eco_repair.def    (1.1)
   020ee5018d70fe8267424d9be6bc61381f8321d826699b37463568cf6a9f431d spares.def        (1.2)
   c8072f5b9995d497b4e01dc165babb7d5c2e8b25f7549acb30e01ab5f52fddf1 spares_repair.def (1.2)
   15bd209ef91003faa305cc16ee5ee26d865d66b066e9f8de18a63077768df1c5 events_patch.def  (1.3)
   15bd209ef91003faa305cc16ee5ee26d865d66b066e9f8de18a63077768df1c5 events_repair.def (1.3)

A clean clone of commit b7e9d58, with an empty build folder, repeated both builds (``make THREADS=8 events-repair`` in 18.3 minutes and ``make GRADE=1536 THREADS=8 gds`` in 11.6 minutes, side by side). Every DEF of 1.0 to 1.3 again equalled the 9c4e769 build, and every DEF of the grade and its GDS equalled those of run 19.

Not run here: sfb's whole sign-off, which run 17 holds for these same DEFs, and the views of 1.3.
