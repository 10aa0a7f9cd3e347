Runs
====

One row for each run that decided something. Slacks are at SS 0.63 V 100 C with 5% OCV (10% on the SRAMs, whose views are typical only, so every figure that rests on them is an estimate) and the specified uncertainty. Before the clock tree, clocks are ideal. Each record below gives the cause, the fix and the figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - T
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `01 <01_first_synthesis.rst>`_
     - working tree before 6656735
     - 6
     - detailed placement
     - +50.4
     - 0
     - not run
     - not run
     - not run
     - 27,015 synth, 28,855 placed
     - 11,743 synth; core 189.9 x 135.8 um
   * - `02 <02_seven_taps.rst>`_
     - 6656735 (RTL), cffdf3e (flow)
     - 7
     - detailed placement
     - +49.2
     - 0
     - not run
     - not run
     - not run
     - 30,642 synth, 32,427 placed
     - 12,338 synth; core 194.8 x 139.3 um
   * - `03 <03_scan_pins.rst>`_
     - 86eb922
     - 7
     - detailed placement
     - +46.4
     - 0
     - not run
     - not run
     - not run
     - 30,642 synth, 32,609 placed
     - 12,338 synth; core 194.8 x 139.3 um
   * - `04 <04_first_full_pass.rst>`_
     - 1f86c76
     - 7
     - whole sign-off
     - +48.0
     - 0
     - +7.6 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,642 synth, 37,967 placed
     - 13,749 placed; die 199.1 x 143.6 um
   * - `05 <05_signoff_pass.rst>`_
     - 124638e
     - 7
     - SIGNOFF PASS
     - +48.0
     - 0
     - +7.6 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,642 synth, 37,967 placed
     - 13,749 placed; die 199.1 x 143.6 um
   * - `06 <06_clean_signoff.rst>`_
     - 124638e, clean checkout
     - 7
     - SIGNOFF PASS
     - +48.0
     - 0
     - +7.6 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,642 synth, 37,967 placed
     - 13,749 placed; die 199.1 x 143.6 um

   * - `07 <07_closure.rst>`_
     - b65197f to 3026544 (working tree)
     - 7
     - whole sign-off, FAIL (hold, views, record)
     - +43.5
     - 0
     - -1.3 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,642 synth, 33,300 placed
     - 13,448 placed; die 200.0 x 142.8 um
   * - `08 <08_eco_signoff.rst>`_
     - a3b2ace
     - 7
     - whole sign-off, all but record; then recorded
     - +43.5
     - 0
     - +2.5 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,642 synth, 33,301 placed
     - 13,448 placed; die 200.0 x 142.8 um
   * - `09 <09_clean_candidate.rst>`_
     - e02f527, clean checkout
     - 7
     - SIGNOFF PASS (not released)
     - +43.5
     - 0
     - +2.5 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,642 synth, 33,301 placed
     - 13,448 placed; die 200.0 x 142.8 um
   * - `10 <10_sram_clock_buffers.rst>`_
     - 53cf51c
     - 7
     - whole sign-off, recorded; DRC and LVS again on a new GDS
     - +46.4
     - 0
     - +2.2 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,642 synth, 33,331 placed
     - 13,438 placed; die 200.0 x 142.8 um
   * - `11 <11_release.rst>`_
     - f2a3a0a (v1.0), clean checkout
     - 7
     - SIGNOFF PASS, release 1.0
     - +46.4
     - 0
     - +2.2 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,642 synth, 33,331 placed
     - 13,438 placed; die 200.0 x 142.8 um
   * - `12 <12_output_format_eco.rst>`_
     - 3c498d9 (release 1.1 candidate), on run 11's 1.0 database
     - 7
     - ECO of release 1.1 on the 1.0 layout, patch and repair; SIGNOFF PASS, recorded
     - +46.4
     - 0
     - +2.2 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,667 synth (1.1), 33,367 placed
     - 13,443 placed; die 200.0 x 142.8 um
   * - `13 <13_release_1_1.rst>`_
     - b86a90d (release 1.1), clean checkout
     - 7
     - SIGNOFF PASS, release 1.1, frozen against 1.0
     - +46.4
     - 0
     - +2.2 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,667 synth (1.1), 33,367 placed
     - 13,443 placed; die 200.0 x 142.8 um
   * - `14 <14_spare_cells.rst>`_
     - working tree of 21b677f, on run 13's 1.1 database
     - 7
     - spare cells of release 1.2 on the 1.1 layout and their repair; SIGNOFF PASS, recorded
     - +46.3
     - 0
     - +2.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,667 synth (1.1), 34,529 placed (1,159 spares)
     - 13,603 placed; die 200.0 x 142.8 um
   * - `15 <15_release_1_2.rst>`_
     - 21b677f (release 1.2), clean checkout
     - 7
     - SIGNOFF PASS, release 1.2, frozen against 1.1
     - +46.3
     - 0
     - +2.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,667 synth (1.1), 34,529 placed (1,159 spares)
     - 13,603 placed; die 200.0 x 142.8 um
   * - `16 <16_events_metal_eco.rst>`_
     - working tree of the 1.3 release commit
     - 7
     - SIGNOFF PASS, release 1.3 in metal, frozen against 1.2 (base layers)
     - +46.3
     - 0
     - +2.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,956 synth (1.3), 34,529 placed (27 spares used)
     - 13,603 placed; die 200.0 x 142.8 um
   * - `17 <17_release_1_3.rst>`_
     - 9c4e769 (release 1.3), clean checkout
     - 7
     - SIGNOFF PASS, release 1.3, frozen against 1.2 (base layers)
     - +46.3
     - 0
     - +2.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 30,956 synth (1.3), 34,529 placed (27 spares used)
     - 13,603 placed; die 200.0 x 142.8 um
   * - `18 <18_grade_placement.rst>`_
     - 958da4c, grade 1536
     - 7
     - detailed placement at 651.0 ps; 1.0 to 1.3 rebuilt byte for byte
     - +40.6
     - 0
     - not run
     - not run
     - not run
     - 31,681 synth (grade), 33,538 placed
     - 12,425 synth, 13,528 placed; 1.3's die
   * - `19 <19_grade_first_signoff.rst>`_
     - 958da4c, grade 1536
     - 7
     - routed, spares, GDS; SIGNOFF PASS of sfb_1536 after --record
     - +38.7
     - 0
     - +2.4 (FF)
     - 0
     - 0 router, 0 DRC
     - 31,676 synth (grade), 35,496 placed (1,125 spares)
     - 13,688 placed; die 200.0 x 142.8 um
   * - `20 <20_grade_views_and_spares.rst>`_
     - 4f14d4a, grade 1536
     - 7
     - run 19's layout; spare mapping, views, integration; SIGNOFF PASS of sfb_1536
     - +38.7
     - 0
     - +2.4 (FF)
     - 0
     - 0 router, 0 DRC
     - 31,676 synth (grade), 35,496 placed (1,125 spares)
     - 13,688 placed; die 200.0 x 142.8 um
   * - `21 <21_grade_review.rst>`_
     - 567777e, grade 1536
     - 7
     - review of run 19's layout; spare timing case and scan_en check on the grade and 1.3
     - +38.7
     - 0
     - +2.4 (FF)
     - 0
     - 0 router, 0 DRC
     - 31,676 synth (grade), 35,496 placed (1,125 spares)
     - 13,688 placed; die 200.0 x 142.8 um
   * - `22 <22_release_2_0.rst>`_
     - 5a9748e, 1.3 and grade 1536
     - 7
     - clean checkout: 1.0 to 1.3 byte for byte and the grade to GDS; SIGNOFF PASS of sfb and sfb_1536
     - +46.3 (1.3), +38.7 (grade)
     - 0
     - +2.0 (1.3), +2.4 (grade)
     - 0
     - 0 router, 0 DRC
     - 30,956 and 31,676 synth; 34,529 and 35,496 placed
     - die 200.0 x 142.8 um for both
   * - `23 <23_compact_placement.rst>`_
     - 6258c11, compact
     - 7
     - global route
     - +45.0 placed, +29.8 global route
     - 0
     - not run
     - 0 short of tracks; 43 edges one over the adjusted capacity
     - not run
     - 30,961 synth, 32,579 placed
     - 12,353 synth; die 170.5 x 121.8 um (20,759 um2)
   * - `24 <24_compact_first_signoff.rst>`_
     - 65cdeef, compact
     - 7
     - whole sign-off: record failed, then SIGNOFF PASS with --record; spare mapping 29 of 35
     - +37.8
     - 0
     - +1.8
     - 0
     - 0 router, 0 DRC
     - 30,956 synth, 34,885 placed with 1,072 spares
     - die 170.5 x 121.8 um, 72.1% routed
   * - `25 <25_compact_closure.rst>`_
     - 2a55091, compact
     - 7
     - whole sign-off: SIGNOFF PASS (30 items), every own check passes; spare mapping 35 of 35
     - +37.8
     - 0
     - +1.8
     - 0
     - 0 router, 0 DRC
     - 30,956 synth, 34,917 placed with 1,104 spares
     - die 170.5 x 121.8 um, 72.1% routed
   * - `26 <26_compact_review.rst>`_
     - 9f209d5, compact
     - 7
     - review of the built derivative: 7 findings (rows 72 to 77), the spare mapping's clock rule and aim fixed
     - +37.8
     - 0
     - +1.8
     - 0
     - 0 router, 0 DRC
     - as run 25
     - as run 25
   * - `27 <27_release_3_0.rst>`_
     - 9f209d5, 1.3, grade 1536 and compact
     - 7
     - clean checkout: 1.0 to 1.3 and the grade byte for byte, the compact outline to GDS; SIGNOFF PASS of sfb, sfb_1536 and sfb_compact
     - +46.3 (1.3), +38.7 (grade), +37.8 (compact)
     - 0
     - +2.0, +2.4, +1.8
     - 0
     - 0 router, 0 DRC
     - 34,529, 35,496 and 34,917 placed
     - die 200.0 x 142.8 um (1.3, grade), 170.5 x 121.8 um (compact)
   * - `28 <28_lp_baseline.rst>`_
     - 4be0f32, 3a884a5, e29a10e (lp_baseline)
     - 7
     - the 1.3 sources in the low-power flow, routed, three flow steps; 75.97, 76.07 and 76.00 mW at TT
     - +34.0
     - 0
     - +2.0
     - 0
     - 0 router
     - 30,961 synth, 33,941 placed
     - 12,353 synth; die 200.0 x 142.8 um
   * - `29 <29_lp_placement.rst>`_
     - dc3f2e1 (lp)
     - 7
     - global routing of the low-power RTL; 64.2 mW estimated at TT
     - +32.1
     - 0
     - +4.6 (repair)
     - 0 (22 edges over the adjusted capacity)
     - not run
     - 28,030 synth
     - 12,019 synth; die 200.0 x 142.8 um
   * - `30 <30_lp_first_signoff.rst>`_
     - dc3f2e1 (lp)
     - 7
     - full pass and whole sign-off of sfb_lp: 67.03 mW; FAIL on a spare flop's clock slew, the views and the record
     - +45.0
     - 0
     - +2.0
     - 0
     - 0 router, 0 DRC
     - 31,812 placed with 1,189 spares
     - die 200.0 x 142.8 um
   * - `31 <31_lp_closure.rst>`_
     - 299a0ee, 84293eb and 2e57a71 (lp)
     - 7
     - closure: spare clock buffers, the patch in the spare plan, the SRAM lead aim from trials; SIGNOFF PASS of sfb_lp at 67.12 mW
     - +63.1
     - 0
     - +2.4
     - 0
     - 0 router, 0 DRC
     - 31,923 placed with 1,254 spares
     - die 200.0 x 142.8 um
   * - `32 <32_lp_review.rst>`_
     - 299a0ee (lp)
     - 7
     - review of the built block: eight findings, rows 83 to 90
     - +88.0
     - 0
     - +2.2
     - 0
     - 0 router, 0 DRC
     - 31,787 placed with 1,243 spares
     - die 200.0 x 142.8 um
   * - `33 <33_release_4_0.rst>`_
     - 2e57a71, 1.3, grade 1536, compact and lp
     - 7
     - clean checkout: 1.0 to 1.3, the grade and the compact outline byte for byte, the low-power block to GDS; SIGNOFF PASS of all four
     - +46.3, +38.7, +37.8, +63.1
     - 0
     - +2.0, +2.4, +1.8, +2.4
     - 0
     - 0 router, 0 DRC
     - 34,529, 35,496, 34,917 and 31,923 placed
     - die 200.0 x 142.8 um (1.3, grade, lp), 170.5 x 121.8 um (compact)
   * - `34 <34_reset_cases.rst>`_
     - 5ed72c8 to 268e9b9, testbench of 4.1
     - 7 (5 and 6 on RTL)
     - bench, coverage and mutants of all four levels and gatesim on run 33's netlists, with the reset cases; no layout change
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - unchanged
   * - `35 <35_release_4_1.rst>`_
     - 268e9b9, 1.3, grade 1536, compact and lp
     - 7
     - clean checkout: 1.0 to 1.3, the grade, the compact outline and the low-power block byte for byte, with the testbench of 4.1; SIGNOFF PASS of all four
     - +46.3, +38.7, +37.8, +63.1
     - 0
     - +2.0, +2.4, +1.8, +2.4
     - 0
     - 0 router, 0 DRC
     - 34,529, 35,496, 34,917 and 31,923 placed
     - die 200.0 x 142.8 um (1.3, grade, lp), 170.5 x 121.8 um (compact)
   * - `36 <36_valid_race.rst>`_
     - 3159601, testbench of 4.2 (in progress)
     - 7 (5 and 6 on RTL)
     - the testbench's race on tf_valid removed; RTL runs of all three RTL variants, other taps of 1.3, CI; no layout change
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - unchanged
   * - `37 <37_release_4_2.rst>`_
     - 0751797, 1.3, grade 1536, compact and lp
     - 7 (5 and 6 on RTL)
     - clean checkout: 1.0 to 1.3, the grade, the compact outline and the low-power block byte for byte, with the testbench of 4.2; other taps of all three RTL variants; SIGNOFF PASS of all four
     - +46.3, +38.7, +37.8, +63.1
     - 0
     - +2.0, +2.4, +1.8, +2.4
     - 0
     - 0 router, 0 DRC
     - 34,529, 35,496, 34,917 and 31,923 placed
     - die 200.0 x 142.8 um (1.3, grade, lp), 170.5 x 121.8 um (compact)
   * - `38 <38_window_rules.rst>`_
     - documents after 7c2a11c
     - 7
     - window rules and state timing probed on the 1.3 and low-power RTL; documents only, no RTL, testbench or layout change
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - unchanged

Cells are standard cells without taps (3,258 at run 02) and SRAMs. Synthesis area includes the five SRAMs (7,781 um2). Runs 01, 02 and 04 to 17 use 8 threads and run 03 uses 4 (the CI setting of that test), so their placements differ slightly. From run 07 the die is 1.4:1 and the layout is new. The hold column is the worst hold slack at FF. From run 12 the layout is release 1.0's with the 1.1 ECO on it, from run 14 with the 1.2 spare cells as well, and from run 16 with the 1.3 change in metal; the synthesis count is that of the RTL which sign-off's equivalence compares with (1.1 up to run 15, 1.3 from run 16). Runs 18 to 21 are the 1.536 GHz grade, a layout of its own at a period of 651.0 ps; its slacks are against that period. Run 22 is the clean-checkout sign-off of release 2.0, with both levels. Runs 23 to 26 are the compact outline of release 3.0, a layout of its own at 813.8 ps and 70% starting utilization, and run 27 is the clean-checkout sign-off of release 3.0, with all three levels. Runs 28 to 32 are the low-power block of release 4.0 and its baseline, layouts of their own at 813.8 ps in 1.3's outline, whose power is at TT on the workload's stream window, and run 33 is the clean-checkout sign-off of release 4.0, with all four levels. Run 34 judges the testbench of release 4.1, which adds reset cases and changes no layout, and run 35 is its clean-checkout sign-off. Run 36 removes the testbench's race on tf_valid, and run 37 is the clean-checkout sign-off of release 4.2, whose layouts are those of run 33.
