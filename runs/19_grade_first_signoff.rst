Run 19: the 1.536 GHz grade, first full pass and whole sign-off
===============================================================

The grade was taken from run 18's placement through the clock tree, routing, the ECO stage on sign-off's own extraction, 1.2's spare cells and their repair, and the GDS (``make GRADE=1536 THREADS=8 gds``, commit 958da4c). ``make THREADS=8 signoff-1536`` then ran the own checks and the whole sign-off of ``sfb_1536``. The first whole run failed on one check alone, record, because runs/signoff.csv had no row for the new level. The second whole run, with ``--record``, ended in SIGNOFF PASS, and its rows are committed. Nothing was repaired between the two runs.

Stages
------

====================  ==================================================================  ========
Stage                 Result                                                              Time
====================  ==================================================================  ========
synthesis to route    see run 18; clock tree +23.6 ps, 149 hold buffers at FF;            2.8 min
                      global route +31.3 ps, 41 tracks over on M6 (adjusted capacity,
                      all with free tracks); detailed route 0 violations, +31.6 ps
                      setup, 213 hold buffers
eco                   on sign-off's extraction of route_detail: +38.2 ps setup, +2.4 ps   8.4 min
                      hold, nothing to repair, written out unchanged
spares                87 clusters (8 control, 79 datapath), 1,125 cells, 3.17% of the     (with
                      placed cells; 1,609 cells added with their ties, 330 nets rerouted  the GDS)
spares_repair         hold at FF in both modes: 6 hold buffers, 12 nets rerouted
whole sign-off        28 checks passed, record failed (first run); SIGNOFF PASS with      13.7 and
                      --record (second run)                                               11 min
====================  ==================================================================  ========

1.2's plan took 92 clusters on 1.1's layout. Run on the grade's own layout, the same planner places 87, and every cell is within reach of a full cluster (spare reach below). We have not examined which clusters of 1.2 have no counterpart.

Sign-off report
---------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  crossings    10 of 10 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  electrical   13 of 13 items passed, 197 s
   PASS  corners      11 of 11 items passed, 198 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  macros       7 of 7 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  rtl          6 of 6 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  constrained  19 of 19 items passed, 464 s
   PASS  exceptions   3 of 3 items passed, 464 s
   PASS  clocks       16 of 16 items passed, 464 s
   PASS  sdc          21 of 21 items passed, 465 s
   PASS  power        4 of 4 items passed, 501 s
   PASS  routing      6 of 6 items passed, 513 s
   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 696 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for sfb_1536: run once with --record, and commit it
   SIGNOFF FAIL sfb_1536 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

   (second run, --record)
   SIGNOFF PASS sfb_1536: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable: frozen, because the grade is a new layout and freezes nothing; rebuilt, because the grade's views are not written yet (release 2.0, second part); antenna, because the kit has no antenna rules.

Failures by class
-----------------

==================  ========================================================  ===============================
Check               First cause                                               State
==================  ========================================================  ===============================
record (sign-off)   no row for sfb_1536 in runs/signoff.csv, the first run    recorded by the second run,
                    of a new level                                            SIGNOFF PASS
spare_mapping       reads 1.1's patch cells (eco11_*_gate) from the layout;   open, release 2.0 part two
(own)               the grade synthesizes that function, so only its 4
                    registers are found ("4 cells of the 1.1 patch (35
                    expected) and 951 spares found")
read_ports (own)    read the released 813.8 ps constraints on every build,    fixed in f7af900 and ead70c8;
                    so the grade's first figure (+653.3 ps) was not the       +490.5 ps at SS at 651.0 ps
                    grade's
power_classes       took the stated SRAM figure from sfb's configuration      fixed in f7af900; agrees with
(own)               (5 mW) and disagreed with the report (6.25 mW)            the report
==================  ========================================================  ===============================

No setup, hold, slew, capacitance, port skew, IR, DRC or LVS item failed. Setup at SS has +38.7 ps, 5.9% of the period, against +46.3 ps (5.7% of 813.8 ps) on 1.3.

Timing by mode and corner
-------------------------

=====  ======  ==========  =========  ===========================  =============================================
Mode   Corner  Setup (ps)  Hold (ps)  Output setup (ps)            Worst setup endpoint
=====  ======  ==========  =========  ===========================  =============================================
func   SS      +38.7       +4.6       +77.5 (dac_data[45])         u_lane0.g_tap[5].u_multiplier.product_q[26]
func   TT      +124.2      +4.6       +121.7 (dac_data[45])        u_input.backlog_q[2] from tf_valid
func   FF      +159.4      +2.4       +147.7 (dac_data[45])        u_input.backlog_q[2] from tf_valid
shift  SS      +307.4      +4.6       +2,805.3 (reg_rdata[4])      u_register_reset_sync.stage_q[0] from reg_rst_n
shift  TT      +402.4      +4.6       +2,890.4 (reg_rdata[4])      the same
shift  FF      +454.8      +2.4       +2,937.9 (reg_rdata[4])      the same
=====  ======  ==========  =========  ===========================  =============================================

The worst hold paths are scan paths into SI pins (scan_in[8] at SS, line-register words at TT and FF). Port registers against their mean clock arrival (clocks check):

=====  ======  =================  =================  =========
Mode   Corner  core_clk (ps)      reg_clk (ps)       Limit
=====  ======  =================  =================  =========
func   SS      14.0 (210 ports)   1.1 (66 ports)     32.6 / 200
func   TT      9.0                0.7                32.6 / 200
func   FF      6.3                0.6                32.6 / 200
shift  SS      16.3 (239 ports)   1.1                250 / 250
shift  TT      13.6               0.7                250 / 250
shift  FF      12.5               0.6                250 / 250
=====  ======  =================  =================  =========

Clock slew at TT is 43.0 ps at spare12_d079_sdfh_0/CLK (limit 60 ps), worst data slew 224.9 ps (limit 320 ps), worst load 12.8 fF (limit 23.0 fF). Static IR drop is 1.04% on VDD and on VSS (the block's share is 2%), with 6.25 mW per SRAM.

Own checks
----------

::

   check_floorplan   11 rules PASS; utilization 51.8%, 0 of 303 pins off the abstract's place, 0 cells and
                     0 wires below M5 in the keep-out, signal M2-M7, nothing above M7
   scan_chains PASS  16 chains of 540 to 541 flops, 8831 scan flops, 0 off the chains, 190 spare flops off the chains
   scan_shift PASS   16 chains of 540 to 541 flops (within 2%) shift 0011 and a walking one, 2212 steps at 5.0 ns
   reset_x PASS      rtl and spares_repair.v
   latency PASS      coefficient address to DAC output 8 cycles in every lane and tap (specified 8, bound 10)
   vt_share PASS     657 of 35496 cells SLVT (1.9%, at most 35%)
   read_ports PASS   28 read ports, worst setup slack 490.5 ps at SS (bank 1 lane 0), longest path 28.2 um
   spare_reach PASS  87 of 87 clusters full, 1125 spare cells (3.17%), worst reach 19.9 / 9.9 / 19.6 um
   spare_mapping FAIL  4 cells of the 1.1 patch (35 expected) and 951 spares found
   power_classes PASS  classes agree with the report (94.8056 mW)

Power by class
--------------

At TT on the sustained workload (make GRADE=1536 power-classes). Every figure through the SRAMs rests on their typical-only views and the stated figure, so it is an estimate. The bench runs the workload at 652 ps (specification, The 1.536 GHz grade, Testbench), which sign-off notes.

==========================  ================  =================  =====
Class                       1.2 and 1.3, mW   grade, mW          ratio
                            (run 14)          (this run)
==========================  ================  =================  =====
SRAMs, Liberty power        18.747            23.321             1.24
SRAMs, stated figure        25.000 (5 mW)     31.250 (6.25 mW)   1.25
Registers                   16.191            20.119             1.24
Clock tree with its gates   4.956             6.245              1.26
Data buffers, inverters     4.356             5.315              1.22
Hold buffers                0.028             0.035              1.25
Combinational cells         6.390             8.157              1.28
Spare cells                 0.305             0.365              1.20
Total                       75.973            94.806             1.25
==========================  ================  =================  =====

Power rises with the clock (1.25 times), as the plan expects at the same activity per cycle. The combinational cells rise by 1.28, a little more than the clock, and the grade's synthesis has 1,039 more cells than 1.0's (run 18). 1.3's total is 75.98 mW (run 16).

Layout
------

The routed grade (runs/grade_routed.png), with the same macro places as 1.3:

.. image:: grade_routed.png
   :alt: the routed 1.536 GHz grade

Not run or open
---------------

The grade's views (LEF and Liberty at SS, TT and FF), [[rebuilt]] and the integration check of two instances come in release 2.0's second part. The spare mapping of 1.1's patch onto the grade's spares fails (above) and is open. The grade's reach of spares after a use is not judged, because no change uses them. The clean-checkout rebuild of both levels by one make signoff is not done yet.
