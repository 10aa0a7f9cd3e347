Run 12: the output-format ECO on the 1.0 layout
==============================================

Release 1.1 adds OUTPUT.OFFSET_BINARY (specification, Output format change). The change went into release 1.0's final database as an ECO: the netlist patch eco/output_format.tcl, applied by the stage eco_patch, and the stage eco_repair on sign-off's extraction of the patched block. The start was the build folder of run 11, whose 1.0 database is the one a clean checkout of the frozen RTL and flow rebuilds (its stamps matched and nothing was rebuilt). Everything ran at 8 threads except the equivalence checks (4).

The patched block ends in SIGNOFF PASS (30 checks, figures recorded in runs/signoff.csv), with every own check passing. Run 13 repeats it from a clean checkout of the release commit.

What failed on the way
----------------------

The first extraction of the patched block failed on 36 nets with "no or partial parasitics". The patch had given each new gate the name of the net it drives, which a netlist cannot hold, and had named the new registers without the escaped brackets that the database keeps for a flattened register name (``stage_q\[0\]``), so the netlist that sign-off writes took them for bus bits. Gates now carry the suffix ``_gate``, and register names are escaped as the database keeps them.

The proof of the patch came out INCONCLUSIVE twice ("no relation between the registers was found"): once on the routed, patched netlist, with the clock tree and the 1.0 repair in it (12 minutes), and once on the stitched 1.0 netlist with the patch applied, using the hints of the 1.0 synthesis. With the hints of the 1.1 synthesis the stitched, patched netlist is EQUIVALENT to the 1.1 RTL in 20 s, and a patch that leaves out lane 2's XOR is NOT-EQUIVALENT. That is ``make eqcheck-eco`` and ``eqcheck-eco-bad``, now in CI. The routed block is proved by sign-off's equiv (against a synthesis of the 1.1 RTL) and rtl checks.

The first whole sign-off failed on four items:

::

   FAIL  slack    hold/func/SS: -0.000101 ns (at least 0), scan_in[7] to u_coefficients.tap6.stage_q[10]$_DFF_P_/SI
   FAIL  frozen   listed: 2 frozen.except names that match no change: eco11_*, FILLER_*
   FAIL  rebuilt  views/sfb_slow.lib: 1 entries differ from build/sfb/views/sfb_slow.lib: (its groups)
   FAIL  record   excepted_endpoints: 184, recorded as 182 (within 0.02)

The hold path is a 1.0 path, the worst at SS in run 11 as well (+1.3 ps there). It lost 1.4 ps although nothing on it changed. The patch added sinks to two clock leaves and routed them again, and the mean clock arrival of the port registers, from which the scan port budgets count, moved (reg_clk +0.7 ps at SS). How the 1.4 ps divide between those causes was not traced. The repair stage had judged hold only at FF, as the 1.0 ECO stage does; it now judges hold at SS too. Its repair then found "No room was found in the rows for more hold cells" (RSZ-9913), because the rows are full of 1.0's fill and every 1.0 cell is locked. The stage now puts a delay buffer (BUFx2) before each endpoint under the 2 ps margin itself, lets go of a frozen endpoint's dont_touch for that one connection, and moves the buffer into the nearest span of fill like the patch's cells. One buffer took the path to +2.2 ps.

The frozen check counts no added cell against a kept item and compares no fill, so only the four new registers, new sinks on the clock tree, need an exception; the table lists only them. The views and the recorded figures follow the change, so the 1.1 Liberty views were released (the LEF did not change) and the figures recorded with ``--record``.

The ECO stages
--------------

==============  ========================================================================  =============
Stage           Changes (its own report)                                                  Time
==============  ========================================================================  =============
eco_patch       35 cells (31 gates, 4 registers) and 27 fill cells added, 166 fill cells   28 s
                removed, 0 resized, 0 moved; 71 nets rerouted, 0 named by the router
extraction      ``signoff run --only parasitics -D routed=eco_patch``                      4.0 min
eco_repair      1 hold buffer added, 3 fill cells removed, 0 resized, 0 moved; 2 nets      67 s
                rerouted
==============  ========================================================================  =============

Against a full build of 1.0 (synthesis to the 1.0 ECO stage, about 10 minutes in run 11, with its own extraction of 3 minutes), the ECO's layout work takes a minute and a half. The new cells stand at most 1.6 um from the middle of the cells they join; the patch's register-side gates beside the register port, the synchronizer and copy beside the core's other synchronizers, the four XORs before the DAC registers on the east edge, and the hold buffer at the south edge (ringed in the picture).

.. image:: eco_cells.png
   :alt: the repaired block with the 36 cells of the ECO ringed

Sign-off's frozen check against 1.0's final DEF:

::

   PASS  frozen       7 of 7 items passed
         placement 0 changes, clock_tree 0 changes, pins 0 changes, pin_order 0 changes,
         outline 0 changes, ports 0 changes; note: clock_tree: frozen.except allows 4 changes
         cells_added 36, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 73

Equivalence and crossings:

::

   PASS  equiv   8645 of 8645 registers' next states proved equal to the synthesised netlist; 90 of 90 outputs
   PASS  rtl     8645 of 8645 registers' next states proved equal to the RTL; 90 of 90 outputs
   PASS  crossings  synchroniser/u_register_port.offset_binary_q pass 1 crossings
         func  u_register_port.offset_binary_q  reg_clk  u_core_access.u_offset_binary_sync.stage_q[0]  core_clk

Before and after
----------------

==================================  ========================  ========================
Figure                              Run 11 (release 1.0)      Run 12 (release 1.1)
==================================  ========================  ========================
Cells added, removed, resized,      (start)                   36, 0, 0, 0
moved (against 1.0's final DEF)
Nets rerouted                       (start)                   73
Setup at SS, func / shift           +46.4 / +465.4 ps         +46.4 / +464.0 ps
Hold at FF, func / shift            +2.2 / +2.2 ps            +2.2 / +2.2 ps
Hold at SS / TT                     +1.3 / +5.0 ps            +2.2 / +7.3 ps
Port skew, worst mode               13.2 ps                   13.2 ps
Hold buffers                        237                       238
Placed cells                        33,331                    33,367
Registers                           8,640                     8,644
Scan chains                         539 to 540                539 to 543
Cell area                           5,657.9 um2               5,662.4 um2
Power at TT on the workload         75.52 mW                  75.54 mW
IR drop, worst rail                 0.75%                     0.75%
Mutants (all / control)             30 of 30 / 16 of 20       30 of 30 / 16 of 20
==================================  ========================  ========================

Power by class (``make power-classes``, from the sign-off's own per-instance table, TT, the sustained workload in two's complement):

==========================  =================  =================  ====================================
Class                       1.0 (run 11), mW   1.1 (run 12), mW   1.1: internal / switching / leakage
==========================  =================  =================  ====================================
SRAMs, Liberty power        18.746             18.746             16.544 / 1.558 / 0.644
SRAMs, stated 5 mW each     25.000             25.000             (stated, not split)
Registers                   16.174             16.179             13.778 / 2.378 / 0.024
Clock tree with its gates   4.838              4.841              1.647 / 3.190 / 0.004
Data buffers, inverters     4.354              4.355              0.522 / 3.829 / 0.004
Hold buffers                0.028              0.028              0.018 / 0.010 / 0.000
Combinational cells         6.383              6.389              2.750 / 3.624 / 0.015
Total                       75.522             75.538             35.259 / 14.588 / 0.691 (+25.000)
==========================  =================  =================  ====================================

The sign-off power counts each SRAM at its Liberty power plus the specification's 5 mW, so 43.7 mW of the 75.5 mW are the SRAMs, and the IR drop is computed at that power.

Not checked
-----------

The workload runs in two's complement, so the power of offset binary is not measured (the XOR on four sign bits is the only logic that switches differently). Sign-off's draw of mutants put one of its 50 mutants in the new logic (caught by test=registers), and a second draw with --seed 5 one more (caught by test=output_format); the 19 mutants of that logic written by hand against test=output_format were a probe, not a sign-off run. The second draw left four survivors in 1.0 logic, listed in doc/signoff.rst. tb/pending lists the three output-format cases that the bench does not run. The SRAM figures rest on typical-only views and are estimates.
