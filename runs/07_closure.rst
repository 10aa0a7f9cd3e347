Run 07: the 1.4:1 die, hold repair at its causes, and the first sign-off of both
=================================================================================

Run 06 signed off with 4,470 hold buffers, 12% of the placed cells, against the plan's allowance of about 3,000, and with a die of 1.386:1 because the ratio had been applied to the core. Before anything was changed, the flow of run 06 was run again on run 06's own placement (4 threads) with a report of hold by class of path before and after every repair. Each hold buffer is charged to the class of the worst path through the last buffer of its chain. The rerun reproduced run 06's 4,470 buffers and its slacks.

========================================  ==========================  ===========  ============  ==============
Class                                     FF endpoints under 8 ps     Buffers at   Buffers at    Buffers in the
                                          (under 0) before the tree's  the tree     global route  routed block
                                          repair, worst
========================================  ==========================  ===========  ============  ==============
Scan paths, Q to SI and lockup latches    1,707 (130), -6.2 ps        1,785        +1,086        3,038
Shift mode, between the clocks            24 (0), +0.1 ps             25           +57           84
SRAM input pins                           642 (309), -13.8 ps         681          +68           749
Input ports at their 0 ps hold bound      132 (130), -27.4 ps         166          +256          423
Functional core_clk paths                 6 (0), +4.0 ps              15           +145          176
reg_clk paths                             0                           0            0             0
All                                                                   2,672        +1,612        4,470
========================================  ==========================  ===========  ============  ==============

What the table showed:

- Scan paths took two thirds of the buffers. The chains were stitched by location before the tree, so neighbouring flops of a chain hung on different clock gates (a bank's slot entries, for example), whose leaves differ by up to 20 ps. The worst of these paths missed by only 6.2 ps, so most of the 1,785 buffers at the tree went to the 8 ps margin on top of the 8 ps uncertainty.
- At global route only 161 endpoints were under the 8 ps margin and none under 0, yet the repair added 1,583 buffers. It keeps slack in hand at endpoints that meet the margin, by wires taken a little worse than estimated. The extracted route then lost 6.7 ps of hold at the 99th percentile of the endpoints (22 ps at worst).
- The SRAMs ask 50 ps of hold on every input, and the tree clocked them with the flops.
- Input ports need their delay: the bound is 0 ps at the mean arrival, and the capturing registers sit up to 30 ps after the mean.

Fixes, each tried at the tree and global route on the same placement before the next:

==================================================================  ==================  =======================
Change                                                              Hold buffers,       Setup WNS, SS, flow (ps)
                                                                    routed block
==================================================================  ==================  =======================
Run 06's flow                                                       4,470               +41.6
Chains reordered along the leaves after the tree (4,407 hops        1,815               +41.8
between leaves down to 682); all margins 0
SRAM clocks about 35 ps ahead; repair keeps nothing in hand at      506                 +42.2
endpoints that meet the margin; margins 0, 3.5 and 2 ps
SRAM clock lead measured against the mean, and the nearest buffer   264                 +38.9
that reaches it; margins 0, 3.5 and 2 ps
==================================================================  ==================  =======================

The global-route margin of 4.5 ps is the 99th percentile of the hold slack lost from global route to the extracted route, which these runs measured at 3.4, 4.6 and 4.5 ps (3.3 ps in run 07 itself). The 2 ps after detailed routing is for the gap between the flow's extraction and sign-off's, which was 1.4 ps at the worst path of run 06.

Run 07 itself was ``make signoff THREADS=8`` on the working tree that became commits b65197f to 3026544, from a new floorplan: the die solved at 1.4:1 with its margins (199.962 x 142.830 um, 28,561 um2), the hold rework above, the new ECO stage and the hand-off views. It took 17 minutes of sign-off after the flow.

::

   PASS outline: die 199.962 x 142.830 um, 1.4000:1 (1.4 within 0.0030)
   read_ports PASS: 28 read ports, worst setup slack 626.7 ps at SS (bank 4 lane 1), longest path 26.9 um (bank 5 lane 2)
   FAIL  rebuilt      0 of 4 items passed, 1 s
   FAIL  slack        34 of 36 items passed, 262 s
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 5667, recorded as 5968.4 (within 119)
   SIGNOFF FAIL sfb (not signed off): 27 passed; failed: slack, rebuilt, record

- slack: one hold path at FF in both modes, scan_in[0] through its input buffer to u_input.queue_data_q[290]/SI, at -1.3 ps. The flow's own extraction had read every hold path at +2.4 ps or more. Sign-off takes the input delay from the mean arrival as its own extraction finds it, and its wires differ a little from the flow's. The ECO stage was therefore changed to judge and repair the routed block on sign-off's own parasitics (``signoff run --only parasitics`` on route_detail.def), with the constraints read again on them. On run 07's routed block it then saw the path at -1.0 ps and mended it with one hold buffer (run 08).
- rebuilt: the views committed at that point came from a trial build, not from this layout. They were replaced by the views of the next build.
- record: the cell area fell by 5%, with 4,200 fewer hold buffers. The figures are recorded again from the passing run.

=================================  ===================  ===================
Figure                             Run 06               Run 07
=================================  ===================  ===================
Die                                199.098 x 143.640    199.962 x 142.830
                                   um, 1.386:1          um, 1.400:1
Hold buffers                       4,470                224
Placed cells                       37,967               33,300
Standard-cell area (um2)           5,968                5,667
Power at TT, workload (mW)         76.6                 75.5
Setup WNS, SS, func / shift (ps)   +48.0 / +384.0       +43.5 / +462.8
Hold WNS, FF, func / shift (ps)    +7.6 / +7.6          -1.3 / -1.3
Port skew (ps)                     7.2                  29.0
Clock skew (ps)                    13.9                 61.1
IR drop, VDD                       0.79%                0.75%
=================================  ===================  ===================

The clock skew of 61.1 ps and the port skew of 29.0 ps were first read as the SRAMs' intended lead and the reorder's new chain heads. The review of the closure changes (doc/design_review.rst, rows 24 and 25) showed that both came from the SRAM clock pins, 25 fF each with up to 50 um of wire, hung straight on leaf nets of the tree, which slowed every register on those nets by up to 32 ps. Run 10 drives each SRAM clock pin through a buffer of its own. All SRAM figures rest on the typical-only views and are estimates.
