Run 25: closure of the compact outline, its spares and views
=============================================================

Run 24 left one own check failing on the compact outline: 1.1's patch mapped onto its spares for 29 of 35 cells. Every item of the sign-off passed, so the closure had only the spares to mend, and the views, the abstract check and the integration check to add. The layout was rebuilt from the spare stage on (``make GRADE=compact THREADS=6 build/sfb_compact/sfb.gds``, 4.1 minutes), and ``make GRADE=compact THREADS=8 grade-signoff`` ran every own check and the whole sign-off on it (21.7 minutes), with the scripts of commit 2a55091. The spare mapping was then changed again after the review (run 26), and its check was run on the same layout; the clean checkout of run 27 ran every check with the final scripts. It ended with every check passing and SIGNOFF PASS of sfb_compact, 30 items passed.

Spare mapping
-------------

Two causes lay behind the six cells without a spare, and each was fixed where it lay.

The register port had no cluster of its own. The planner covers the control registers with control clusters, and in the compact outline the sequencer's cluster spare12_c001 came to the register port's registers first, because both stand in the north-east corner. So no spare flop had a reg_clk leaf there, and one control mix held too few AND2, OR2, NOR2 and NOR3 gates for the OUTPUT decode of the patch. The planner now gives the register port a control cluster wherever no other came to it (scripts/spare_plan.py, commit 0c82a4b). On the compact outline that is spare12_c007, on clknet_leaf_3_reg_clk, 0.5 um from its leaf. 1.1's layout and the grade's already have a register-port cluster, and their plans came out unchanged, so 1.0 to 1.3 still rebuild byte for byte (make check-rebuilt). With it, 33 of 35 cells mapped.

The last two, eco11_invert_gate and u_core_access.offset_binary_q, aimed at points over CF0. Each is aimed at the middle of the cells that its nets reach in the compact layout, and those lie on both sides of the SRAM (the core-access logic west of it, the register port east), so the middle fell at (120.5, 116.7) and (125.0, 116.5) um, on the SRAM, where no spare can stand. The nearest NOR2 was 16.8 um away and taken, and the nearest flop 21.8 um.

The first fix aimed each cell at the one of its cells that lies nearest all the others (commit c24ec5a), and all 35 mapped. The review of run 26 showed that this aim was unusable: it put the first stage of the OUTPUT.OFFSET_BINARY synchronizer about 105 um from its data source, and because the mapping had no clock rule, the synchronizer's second stage, a core_clk register, took spare12_c007_sdfh_2, which is anchored on reg_clk. The fix that stands (commit 9f209d5) keeps the middle as the aim, moves it to the nearest edge of the SRAM's halo among the rows where it falls on an SRAM, and lets a patch flop take only a spare flop whose clock pin traces to the same clock port:

::

   u_core_access.offset_binary_q$_DFFE_PP_                SDFH  spare12_d071_sdfh_0  SDFHx1  20   4.5 um  core_clk
   u_core_access.u_offset_binary_sync.stage_q[0]$_DFF_P_  SDFH  spare12_d044_sdfh_1  SDFHx1  20   2.0 um  core_clk
   u_core_access.u_offset_binary_sync.stage_q[1]$_DFF_P_  SDFH  spare12_d053_sdfh_0  SDFHx1  20   3.1 um  core_clk
   u_register_port.offset_binary_q$_DFFE_PP_              SDFH  spare12_c007_sdfh_3  SDFHx1  20   2.4 um  reg_clk
   spare_reach PASS: 87 of 87 clusters full (7 control, 80 datapath), 1104 spare cells (3.16%), worst reach 19.6 / 9.9 / 20.0 um (all cells / lanes / control registers)
   spare_mapping PASS: 35 of 35 patch cells on spares of 11 clusters (spare12_c001, spare12_c007, spare12_d018, spare12_d024, spare12_d030, spare12_d031, spare12_d035, spare12_d044, spare12_d053, spare12_d067, spare12_d071)

With the same rules 1.3 maps 35 of 35 on 11 clusters, and so does the used-spare mapping after 1.3's change. The grade maps 35 of 35 on 11 clusters with lane 2's sign gate at 9.7 um, as in run 20. The bad inputs fail as they must: without the second NOR4 of each control cluster (on the grade and the compact outline, without every control cluster's NOR4, since the two NOR4 gates of the address decode can reach two clusters) the address decode finds no spare, and without the core_clk spare flops the synchronizer's second stage finds none, although a reg_clk spare flop stands 0.9 um from it.

Views, abstract and integration
-------------------------------

``make GRADE=compact views`` wrote the abstract and the Liberty at SS, TT and FF, one corner in each session, and ``make GRADE=compact release-views`` copied them into views/sfb_compact/, which signoff/sfb_compact.toml now lists under [[rebuilt]] (4 of 4 items). The abstract check compares each pin's edge, layer and order with 1.3's abstract (scripts/compare_abstract.py --edges):

::

   abstract PASS: 303 pins on the released edges and layers in the released order (58 east, 81 north, 33 south, 131 west)
   abstract FAIL: 1 pins off their released edge or layer, first reg_ack: west M5 against north M5
   abstract FAIL: pins differ: ['dac_data[0]', 'dac_data[0]_renamed']
   abstract FAIL: the west edge's order differs at place 1: ['tf_data[33]'] against ['tf_data[50]']
   check_integration PASS: pins, supply straps, keep-out and port timing at slow, typical, fast within 2% or 2 ps

The integration check placed two instances of the compact abstract in a top, found 606 pins on their edges and layers, 16 VDD and 16 VSS straps on M7 and nothing below M5 in the keep-out, and compared 1,122 port figures of the two instances at each corner with the routed block's own timing, none off by more than 2% or 2 ps.

Before and after
----------------

==================================  ===========================  ===========================
Figure                              run 24                       run 25
==================================  ===========================  ===========================
Spare clusters                      86 (6 control), 1,072 cells  87 (7 control), 1,104 cells
Spares, share of placed cells       3.07%                        3.16%
1.1's patch mapped                  29 of 35                     35 of 35 on 11 clusters, each
                                                                 flop on its own clock
Setup at SS, func                   +37.8 ps                     +37.8 ps
Hold at FF                          +1.8 ps                      +1.8 ps
Power at TT, workload               77.02 mW                     77.02 mW
Utilization, routed                 72.10%                       72.13%
Views, abstract, integration        not built                    built, both checks pass
Sign-off                            28 passed (with --record)    30 passed (rebuilt, record)
==================================  ===========================  ===========================

The closure moved no timing figure: the 32 new spare cells stand in the north-east corner on fill, with their inputs tied, and the repair after them buffered the same one hold endpoint as before.

Against 1.3
-----------

The compact outline draws 77.02 mW at TT on the workload against 1.3's 75.98 mW (run 22), 1.4% more. Of the difference, 1.07 mW is the clock tree, which has 635 cells against 442 (runs/24). The SRAM rows, 43.5 mW of the total, rest on the SRAMs' typical view and the stated 5 mW each, so they are estimates. Each instance gives back 7,801.5 um2 of die (28,560.6 against 20,759.1 um2, 27.3%), and the chip's two instances give back 15,603 um2.

Not run here: the clean-checkout sign-off of all three levels, which is run 27; the review of the built derivative is run 26.
