Run 08: the ECO stage on sign-off's parasitics, and a sign-off that passes all but the record
=============================================================================================

Run 08 continued the build of run 07 with the ECO stage changed to judge the routed block on the sign-off command's own extraction (commit a799e59), then wrote and released the views (commit a3b2ace) and ran ``make signoff THREADS=8``.

The sign-off extraction of route_detail.def took 5 minutes beside other work. On it the ECO stage found one path under 0 at FF in both modes, the one that failed run 07, and mended it:

::

   eco: to repair: hold fast -1.0 ps; hold shift_fast -1.0 ps
   eco: 1 cells added, 0 removed, 0 resized

The incremental route of that buffer left no router violations. Every check then passed but ``record``, whose figures still held run 06's cell area:

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 668 s
   PASS  ir           2 of 2 items passed, 955 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 5667.1, recorded as 5968.4 (within 119)
   SIGNOFF FAIL sfb (not signed off): 29 passed; failed: record

   slack     hold/func/FF    0.002508 ns, tap5.u_bank5.slot_entries[0].entry_q[27] to u_bank3.operand_q[36]/SI
   slack     hold/func/SS    0.003859 ns, scan_in[8] to u_coefficients.tap6.stage_q[8]/SI
   slack     setup/func/SS   0.043507 ns, u_lane1.g_tap[2].u_multiplier.sum_q[10] to u_lane1.g_tap[2].u_multiplier.product_q[27]
   goals     die_area_um2    28561 (at most 28700)
   rebuilt   views/sfb.lef   equals build/sfb/views/sfb.lef

The figures were then recorded with ``signoff run signoff/sfb.toml --record`` on the same build, and runs/signoff.csv was committed with them.

Views
-----

``make check-integration`` then read the released LEF and the three Liberty views into a top of two instances and passed, as did its bad input (a pin moved to another edge, VDD moved to M6, an obstruction in the keep-out on M2, M6 blocked over the whole keep-out, a port renamed in one Liberty view, and one setup arc shifted by 10 ps, each failing its own rule):

::

   PASS pins: 606 pins of 2 instances, 0 off their edge or layer
   PASS supply: 18 VDD and 18 VSS straps on M7, 0 other shapes
   PASS keepout: 0 shapes below M5 in the keep-out
   PASS keepout_upper: obstructed share of the keep-out: M5 8.0%, M6 13.0%, M7 5.9%
   PASS timing_slow: 1122 figures of 2 instances compared, 0 off by more than 2% or 2 ps
   PASS timing_typical: 1122 figures of 2 instances compared, 0 off by more than 2% or 2 ps
   PASS timing_fast: 1122 figures of 2 instances compared, 0 off by more than 2% or 2 ps

The largest differences between the Liberty views and the routed block's own timing were 0.7 ps in setup (reg_addr, slow), 0.2 ps in hold (scan_in), 0.4 ps in the early clock-to-output and 0.7 ps in the late one (tf_ready, typical). Before the views were written with the inputs of a gate that carry one signal timed one at a time, as sign-off times them, a trial build of the views had two register-port inputs up to 10.6 ps stricter in the Liberty than in the block.

Port skew
---------

The port_skew figure rose from 7.2 ps in run 06 to 29.0 ps. It is the shift mode's, where the port registers include the last flops of the chains, and the limit there is 250 ps (5% of the tester clock). The flop at 29 ps is u_line_registers.phase_line[1].sram_line[2].word_q[66], the last flop of chain 13, where the stitch put it. Its clock gate hangs on the leaf net that DL2's clock pin was moved onto, and the SRAM pin's load made that leaf about 24 ps late. In the functional mode the port registers lie within 15.1 ps of the mean at SS (limit 40.7 ps), against 3.9 ps in run 04. The review of the closure changes found this (doc/design_review.rst, row 25), and run 10 takes the SRAM pins' load off the tree's leaves.

Hold buffers
------------

The routed block has 225 hold buffers, against 4,470 in run 06. Of the routed block's 224 from the flow, by class: 145 on input ports at their 0 ps hold bound, 64 on scan paths, 8 on shift-mode paths between the clocks, 5 on functional core_clk paths and 2 on SRAM inputs; the ECO stage added one more on a scan input.

=================================  ===================  ===================
Figure                             Run 06               Run 08
=================================  ===================  ===================
Die                                199.098 x 143.640    199.962 x 142.830
                                   um, 1.386:1          um, 1.400:1
Hold buffers                       4,470                225
Placed cells                       37,967               33,301
Standard-cell area (um2)           5,968                5,667
Power at TT, workload (mW)         76.6                 75.5
Setup WNS, SS, func / shift (ps)   +48.0 / +384.0       +43.5 / +462.8
Hold WNS, FF, func / shift (ps)    +7.6 / +7.6          +2.5 / +2.5
Hold WNS, SS and TT (ps)           +25.5, +14.3         +3.9, +7.4
Read ports, worst slack, longest   +620.9 ps, 28.0 um   +626.7 ps, 26.9 um
IR drop, VDD / VSS                 0.79% / 0.70%        0.68% / 0.75%
Port skew, func SS (ps)            3.9                  15.1
Clock slew at TT (ps)              25.7                 30.5
=================================  ===================  ===================

Setup at SS lost 4.5 ps, on a multiplier path in lane 1 that the SRAM clocks do not touch; placement of the new die differs from run 06's everywhere. Hold at FF is now near the specified uncertainty alone, as intended. All SRAM figures rest on the typical-only views and are estimates.
