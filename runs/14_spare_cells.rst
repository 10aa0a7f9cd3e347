Run 14: release 1.2, spare cells on the 1.1 layout
==================================================

Release 1.2 adds 92 clusters of spare cells to release 1.1's final layout (specification, Spare cells). The stage spares applies the plan that scripts/spare_plan.py writes from 1.1's final DEF, and the stage spares_repair repairs hold on sign-off's extraction of the block with its spares. The final block ends in SIGNOFF PASS (30 checks, figures recorded in runs/signoff.csv) with every own check passing, on the working tree of commit 21b677f, 8 threads. Run 15 repeats it from a clean checkout of that commit, with the same DEFs byte for byte.

One cluster first
-----------------

Before the layout work one control cluster (31 cells, with four flops and a clock gate on an ungated core_clk leaf) was added alone to 1.1's final database and taken through the checks that a cell driving nothing or a flop with tied data could upset:

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed

The own checks did not take it. check_floorplan failed ``chains: 16 chains of 539 to 543 flops, 4 scan flops off the chains`` and ``scan_enable: 8670 of 8675 scan enables``, and scan_chains failed with 4 flops off the chains. Both now excuse a spare flop or clock gate, but only while its data, scan and enable pins are on its cluster's low tie net, and they still fail on any other (make scan-chains-spare-bad, check-floorplan-spare-bad).

What failed on the way
----------------------

- The mapping of 1.1's patch onto the first layout found no spare for the second NOR4 of the address decode (34 of 35 cells). The control mix takes two NOR4 now, and make spare-mapping-bad shows the same failure without the second.
- The repair stage placed a hold buffer at x 157.734 um, left of CF1's row segment: the search for a span of fill read the cells of every segment at one height, so a span could run across an SRAM. The search now passes over the other segments; 1.1's stages give the same DEFs byte for byte with the fix (commit 0ce2a64).
- Its first pass left hold at 1.0 ps at SS after the buffers were placed and routed, under the 2 ps margin, and the stage stopped. It now repairs in passes, each judged on its own extraction.
- A review of the built plan (doc/design_review.rst, rows 43 to 50) found that 24 spare clock pins sat on trunk nets, above clock gates, clock buffers and SRAM clock buffers, since the planner counted any net with a clock-gate clock pin as a leaf. The repair of that layout needed 24 hold buffers, 16 of them on bank 4's operand registers below a gate whose input net had taken spare pins. The planner now takes only true leaves and plans clusters where one is near. The spare-reach check fails the first layout on exactly those pins (``faults 24``). The same review had the repair read sign-off's FF extraction for the fast scenes, which it had judged on the SS wires. With both fixes the repair adds 3 hold buffers instead of 24.

The stages
----------

==================  ========================================================================  ==========
Stage               Changes (its own report)                                                  Time
==================  ========================================================================  ==========
plan                92 clusters, 1,159 cells in free sites, written from 1.1's final DEF      35 s
spares              1,159 spares and 479 fill cells added, 5,824 fill cells removed, 0         22 s
                    resized, 0 moved; 357 nets rerouted (184 tie nets and the touched
                    leaves), 0 named by the router
extraction          ``signoff run --only parasitics -D routed=spares``                        3.5 min
spares_repair       3 hold buffers and 2 fill cells added, 9 fill cells removed, 0 resized,   1.5 min
                    0 moved; 6 nets rerouted; two passes
==================  ========================================================================  ==========

The spares take 5.9 minutes on 1.1's database, against about 15 for 1.0 and 1.1 from the RTL. Sign-off's frozen check against 1.1's final DEF:

::

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 205 changes
         cells_added 1162, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 407

The 205 clock-tree changes are the spare flops and clock gates, the only exceptions. equiv and rtl compare the final netlist with a synthesis of the 1.1 RTL and with the 1.1 RTL, and both pass (6 of 6 items each); sign-off's mutants check passes at 30 of 30 and 16 of 20 with the four known survivors.

Own checks on the final block
-----------------------------

::

   spare_reach PASS: 92 of 92 clusters full (7 control, 85 datapath), 1159 spare cells (3.36%),
     worst reach 19.6 / 9.9 / 19.6 um (all cells / lanes / control registers)
   clock leaves: 205 spare clock pins on 54 ungated leaves, farthest 60.9 um from a register of
     its leaf (spare12_d084_sdfh_0 on clknet_leaf_15_core_clk), 6 over 20 um
   spare_mapping PASS: 35 of 35 patch cells on spares of 11 clusters
   scan_chains PASS: 16 chains of 539 to 543 flops, 8836 scan flops, 0 off the chains,
     0 on two chains, 198 spare flops off the chains
   check_floorplan: 0 rules failed
   read_ports PASS: 28 read ports, worst setup slack 642.1 ps at SS, longest path 26.9 um
   check_integration PASS: pins, supply straps, keep-out and port timing within 2% or 2 ps
   eqcheck-eco, scan_shift, reset_x (RTL and final netlist), latency, vt_share, power_classes PASS

spare-reach-bad failed as it must (``faults 2, cells out of reach 2902``: the output stage's clusters left out, an input on a live net, a kind taken out), and so did spare-mapping-bad.

.. image:: spares.png
   :alt: the final block with the control clusters ringed in cyan and the datapath clusters in magenta

.. image:: spare_reach.png
   :alt: reach map: each logic cell green within half its reach of a cluster, yellow within it, red beyond; cluster centroids as crosses

The reach map shows every logic cell by the share of its reach that the nearest full cluster takes: green up to half, yellow up to the whole, red beyond (none). The crosses are the clusters' centroids, cyan for control.

Before and after
----------------

==================================  ========================  ========================
Figure                              Run 13 (release 1.1)      Run 14 (release 1.2)
==================================  ========================  ========================
Cells added, removed, resized,      (start)                   1,162, 0, 0, 0
moved (against 1.1's final DEF)
Nets rerouted                       (start)                   407
Setup at SS, func / shift           +46.4 / +464.0 ps         +46.3 / +463.7 ps
Hold at FF, func / shift            +2.2 / +2.2 ps            +2.0 / +2.0 ps
Hold at TT, func / shift            +7.3 / +7.3 ps            +5.7 / +5.7 ps
Hold at SS, func / shift            +2.2 / +2.2 ps            +3.5 / +3.5 ps
Port skew, worst mode               13.2 ps (shift)           15.1 ps (shift; limit 250)
Port skew, func                     11.3 ps                   11.8 ps (limit 40.7)
Clock slew at TT                    36.5 ps                   46.1 ps (at spare12_d084_sdfh_0)
Hold buffers                        238                       241
Placed cells                        33,367                    34,529 (1,159 spares)
Cell area, utilization              5,662.4 um2, 50.0%        5,822.6 um2, 50.5%
Power at TT on the workload         75.54 mW                  75.97 mW
IR drop, worst rail                 0.75%                     0.75%
Stage time                          5.2 min (1.1 ECO)         5.9 min (spares)
==================================  ========================  ========================

Power by class (make power-classes, TT, the sustained workload):

==========================  =================  =================  ====================================
Class                       1.1 (run 12), mW   1.2 (run 14), mW   1.2: internal / switching / leakage
==========================  =================  =================  ====================================
SRAMs, Liberty power        18.746             18.747             16.544 / 1.558 / 0.644
SRAMs, stated 5 mW each     25.000             25.000             (stated, not split)
Registers                   16.179             16.191             13.787 / 2.380 / 0.024
Clock tree with its gates   4.841              4.956              1.647 / 3.305 / 0.004
Data buffers, inverters     4.355              4.356              0.522 / 3.830 / 0.004
Hold buffers                0.028              0.028              0.018 / 0.010 / 0.000
Combinational cells         6.389              6.390              2.751 / 3.625 / 0.015
Spare cells                 (none)             0.305              0.304 / 0.000 / 0.001
Total                       75.538             75.973             35.573 / 14.709 / 0.692 (+25.000)
==========================  =================  =================  ====================================

The spares take 0.305 mW, nearly all the internal power of the 205 clock pins on their leaves, and the clock tree 0.115 mW more for the wire that reaches them; their leakage is 1 uW at TT.

Not checked
-----------

The spare clock gates' and flops' use is not exercised: no metal-only change has been made, so the rules for an anchor's clock, the chain place and a spare clock gate's group stand in the specification alone. The worked timing case estimates its two new wires as straight lines with the kit's average RC. The two clusters by the scan ports take a clock wire of 55 and 61 um, which gives the block's worst clock slew (46.1 ps at TT, limit 60 ps).
