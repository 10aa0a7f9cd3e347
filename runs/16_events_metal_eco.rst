Run 16: release 1.3, EVENTS and REVISION in metal alone
=======================================================

Release 1.3 adds the EVENTS flags and the REVISION register to 1.2's final layout, on M1 to M7 and their vias alone, with 27 of the 1.2 spares (specification, Event flags and revision). The final block ends in SIGNOFF PASS (31 checks, record 19 of 19 against the figures of 1.2) with the frozen check judged against 1.2's final DEF, cells added 0, on the working tree that became the release commit, 8 threads. The whole ``make signoff`` took 29.6 minutes from the 1.2 database. The sign-off's bench in this run was the one before the events program moved into test=registers (below); run 17 repeats everything from a clean checkout with the release bench.

The patch and its proof
-----------------------

The netlist patch (eco/events_revision.tcl) uses 24 spare gates and 3 spare flops in five clusters (spare12_c001 14, spare12_d016 5, spare12_d039 5, spare12_d079 2, spare12_c003 1), each within 20 um of the point it serves (worst 18.9 um). The register port decode takes only a NOR2 of spare12_c003 and none of the NOR4, NOR3 and AND4 that a 1.1-sized change needs there. The flags sit on spare12_c001_sdfh_0 to _2, on clknet_leaf_145_core_clk, the leaf of their anchor u_counters.count_q[34], so no clock pin moves and [frozen] needs no exception.

Before any routing the patched database was proved by the sign-off command's own equiv and rtl checks (``make events-proof``), which passed at the first attempt:

::

   PASS  equiv        6 of 6 items passed, 60 s
   PASS  rtl          6 of 6 items passed, 147 s
   equiv  registers   8648 of 8648 registers' next states proved equal to the synthesised netlist
   equiv  clocks      8647 of 8647 registers' clocks and edges proved equal to the synthesised netlist

On 1.2's layout the same items read 8,645 and 8,644 (run 14), so both grew by the three flags: their next states and their clock, an ungated core_clk leaf as the RTL has no enable for them, are proved. points.txt holds only the three lockup latches.

The stages
----------

=====================  ==========================================================================  ==========
Stage                  Report                                                                      Time
=====================  ==========================================================================  ==========
events_patch_logic     27 spares used, 63 nets touched; 0 cells added, removed, resized or moved   4 s
events_patch           63 nets routed with 37,694 others held (global 0.9 s, detailed 5.8 s,       45 s
                       0 violations); spliced; 63 nets with other wiring, 0 with other pins
                       alone, 0 cells changed; read back with 0 router violations, 0 antennas
extraction             ``signoff run --only parasitics -D routed=events_patch``                    3.5 min
events_findings        setup +46.3 ps (SS), hold +2.0 ps (FF), +3.1 ps (SS), no limit violated;     1 min
                       0 repairs
events_repair          0 spares, 0 nets; the block as patched                                      1 min
=====================  ==========================================================================  ==========

The touched nets are the 27 new nets, 28 nets of 1.2 cells (the inputs taken, the three response data nets and read data bit 0 before their new gates, the counter decode input) and 8 tie nets that lost pins. No other net changed, which the wiring report checks against 1.2's final DEF net by net. Each touched net is routed whole, so nets that only gained a load (the anchor's scan enable net131 and two copies of the core reset) lose old wiring on M6 and M7 too:

::

   layer     nets  wires+  wires-   cuts+   cuts-   encl+   encl-
   M1          63       0       0       0       0     170     151
   M2          63     278     303       0       0     455     404
   M5          60     285      53       0       0     369      64
   M6          26      37      11       0       0      67      21
   M7           7       5       4       0       0       9       7
   masks to remake: M1 (via enclosures only), V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

The used spares, flags in yellow and gates in cyan, lie beside the counters and the register port (runs/events_spares.png):

.. image:: events_spares.png
   :alt: the 1.3 block with the 27 used spares ringed

Sign-off
--------

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 63

========================================  ====================  ====================
Figure                                    Run 15 (1.2)          Run 16 (1.3)
========================================  ====================  ====================
Setup at SS, func / shift                 +46.3 / +463.7 ps     +46.3 / +464.0 ps
Hold at FF / TT / SS                      +2.0 / +5.7 / +3.5    +2.0 / +5.7 / +3.4
Port skew, worst mode (func)              15.1 ps (11.8)        14.9 ps (11.9)
Clock slew at TT                          46.1 ps               46.1 ps
Power at TT                               75.97 mW              75.98 mW
IR drop                                   0.75%                 0.75%
Nets rerouted against the frozen start    407 (against 1.1)     63 (against 1.2)
Cells added                               1,162                 0
Placed cells                              34,529                34,529
Scan chains                               539 to 543 flops      539 to 544 flops
Timed endpoints                           37,134                37,146
========================================  ====================  ====================

The new paths have room: hold from the flags to the response registers +50.7 ps at FF, setup on them +199 ps or more at SS, on sign-off's extraction. Chain 3 holds the flags after count_q[34] and goes from 541 to 544 flops, non-inverting now, and the scan shift simulation flushes all 16 chains of the 1.3 netlist.

Own checks
----------

::

   check_floorplan   0 rules failed; 16 chains of 539 to 544 flops, 195 spare flops off the chains
   scan_chains PASS  16 chains of 539 to 544 flops, 8836 scan flops, 0 off the chains
   scan_shift PASS   16 chains of 539 to 544 flops (within 2%) shift 0011 and a walking one
   spare_reach PASS  (1.2's DEF) 92 of 92 clusters full, 1159 spare cells (3.36%), worst 19.6 / 9.9 / 19.6 um
   spare_reach FAIL  (1.3's DEF) faults 0, 1027 cells out of reach; worst by kind 26.0 / 24.9 / 30.8 um
   spare_mapping PASS  35 of 35 patch cells on the spares left after 1.3
   spare_reserve PASS  948 spares left and 27 in use in 5 of 92 clusters
   used_spares PASS  27 of 27 spares placed in the table, worst distance 18.9 um (reach 20 um)
   check_integration PASS  port timing at slow, typical, fast within 2% or 2 ps

Reach after the change is the one miss, listed in tb/pending: the change took the only AO22, AOI22, OAI22 and NAND3 and both NOR4 of spare12_c001, and the AO22, MAJ and NOR2 of spare12_d016 and d039, and no other cluster of the same mix lies within reach around them. Each spare check with a list was seen to fail on its bad inputs (a rewired spare left off the list, a tied spare listed, a cell that is no spare, a kind taken out everywhere, the register port cluster's NOR4s dropped).

The repair path
---------------

The repair had nothing to mend, so its own path was tried apart (``make events-repair-trial``, which leaves the release alone). With the hold margin raised to 25 ps, the findings named 12 endpoints, bracketed register names among them, and took a spare buffer within 20 um for each. The patch step applied them (31 nets touched, 0 cells changed), the routing step routed them with every other net held, and each endpoint was judged again in the scene that had named it, on the step's own extraction (flow/metal_judge.tcl, which fails on a gain under 10 ps). Hold went from 2.7 to 11.1 ps before to 24.3 to 42.2 ps after at FF for nine of them, and from 22.1 to 24.4 ps to 64.0 to 98.5 ps at SS for three, while the worst setup stayed at +42.3 ps on that extraction. The first form of the trial stopped on the hundreds of endpoints under 25 ps that no spare buffer reaches, and then judged all scenes against a margin; in trial mode the findings now only list those endpoints, and the judge compares each endpoint in its own scene. ``make metal-patch-bad`` shows the patch stopping on a spare flop off its anchor's leaf and on a spare taken twice.

What failed on the way
----------------------

- The first bench had a run of its own for the events cases, and the sign-off's design check failed: ``bench/runs: 13 runs (at most 12)``. The events program now runs inside test=registers after the registers program, behind a core reset and a register reset. The registers run itself had to change where it read 0x005, 0x016 and 0x01E as unlisted addresses, which 1.3 defines.
- The first whole run stopped at the scan shift simulation, which read its bench from /tb/: the 1.3 sources were named in an immediate assignment before their definition (design review, row 54).
- The spare-timing case could not read the final database, whose schema is newer than the open timer's, and took no DEF older than it. The read-back step now gives the DEF the database's date.
- The wiring comparison once failed after the read-back had saved its database, and the next make took the step as done (row 57); the comparison now runs first.
- An edit of the spare rules shared with 1.2's planner ran the 1.2 spare stages again; their DEFs came out byte for byte as before (sha256 c8072f5b of spares_repair.def).

Not checked here: the base layers are compared by the frozen check on the DEF, and no GDS of 1.2 was compared layer by layer with 1.3's. The sign-off's bench, coverage and mutants in this run used the earlier bench; run 17 has the release bench.
