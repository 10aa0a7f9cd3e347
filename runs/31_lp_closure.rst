Run 31: closure of the low-power block
======================================

Run 30 left the low-power block at 67.03 mW, under the 70.0 mW goal, with three sign-off items and four own checks failing. This record covers the passes that closed them, up to the final layout of commit 2e57a71, which ended in **SIGNOFF PASS for sfb_lp (29 passed)** at **67.12 mW** with every own check passing. Each pass ran ``make GRADE=lp THREADS=8`` to GDS and views, then the sign-off, and the own checks on the final block.

Causes and fixes
----------------

- **Clock slew at spare flops (70.9 ps).** The spare planner hangs a cluster's flops on the nearest free-running leaf with room, and the new clock gates took many leaves off that list: 42 of 89 clusters hung more than 15 um from their leaf, one 117.6 um. A cluster whose leaf lies more than 40 um away now gets a clock buffer (BUFx2) of its own beside it, fed from the leaf (scripts/spare_plan.py --clock-buffer-beyond, flow/spares.tcl), so the far flops see a sharp edge. The first pass with the buffers gave 59.1 ps at the worst counted pin, spare12_d068's flop on a leaf that also drives an 85.5 um wire to another cluster's buffer; the final layout gives 49.4 ps. The slower edges now stand at the buffers' inputs, which the sign-off does not judge (up to 83 ps at TT in the first pass, review row 85).
- **Spare mapping (33 of 35).** The plan now also places 1.1's patch (--patch-from 1.2's final DEF): each patch gate must find a planned spare of its function within its reach of the point that it serves, and a cluster is added where none does. Two clusters were added, at the lane 0 sign gate's point and the copy-select gate's, and the mapping gives 35 of 35. The spares come to 3.93% of the placed cells, over the plan's 2 to 3%.
- **Spare reach.** The check did not know the buffers: a leaf that also fed one was "not a leaf", and a buffer's net "no cluster's tie net". The check now takes both (review row 84). No layout changed for it.
- **Spare clock net name.** The buffer's net first had the buffer's name, and the sign-off's extraction then left it without parasitics. It is now the cluster's name with ``_clock``.
- **SRAM clock lead.** The flow hangs each SRAM's gate on the nearest tree net that brings the pin within the tolerance of the aimed lead at FF, and the choice is discrete: the gates load the nets they hang on and move the mean, and sign-off's extraction moves each lead by another 0 to 4 ps. Aimed at 35 within 5 ps (run 30), DL1 and DL2 ended at 40.9 and 39.4 ps; at 31 within 4 ps, DL0 ended at 25.1 ps. Judging each gated SRAM again against the settled mean and hanging it anew was tried and made it worse: the gates went to trunk nets up to 157 um away, the root among them, and the leads swung between 18 and 53 ps. We then ran the tree stage alone on the same placement for several aims (8 threads, as in the flow):

  ==============  ======  ======  ======  ======  ======
  Aim, tolerance  CF0     CF1     DL0     DL1     DL2
  ==============  ======  ======  ======  ======  ======
  30, 3 ps        26.8    30.1    29.2    32.7    29.0
  31, 3 ps        36.5    27.6    31.9    35.5    35.2
  32, 4 ps        39.3    33.3    31.5    35.1    32.0
  33, 4 ps        36.9    31.7    29.9    33.5    38.4
  33, 2 ps        39.2    43.1    37.5    40.7    39.2
  34, 2 ps        36.6    32.4    38.3    41.5    39.9
  ==============  ======  ======  ======  ======  ======

  Leads at FF on the tree's estimates (ps). 31 within 3 ps gives every pin room for the extraction's shift, and on the final block the leads are 37.5, 27.9, 29.8, 33.4 and 34.1 ps (make GRADE=lp sram-clock-lead). A removed tree net now also leaves the candidate list, since one trial (32 within 2 ps) stopped on a net that an earlier SRAM's move had removed.

Final layout
------------

========================================  ==============  ==============  ==============
Figure                                    Run 30          First closure   Final
========================================  ==============  ==============  ==============
Power at TT, workload window              67.03 mW        67.04 mW        67.12 mW
Setup at SS, func / shift                 +45.0 / +459.8  +88.0 / +454.7  +63.1 / +450.6
Hold at FF / TT / SS                      +2.0/5.1/6.0    +2.2/7.2/8.9    +2.4/7.8/11.4
Clock slew at TT                          70.9 ps         59.1 ps         49.4 ps
Port registers to mean arrival            20.4 ps         19.7 ps         12.4 ps
SRAM clock lead at FF                     32.1 to 40.9    25.1 to 31.3    27.9 to 37.5
Spare clusters, cells, share              89, 1,189,      92, 1,243,      93, 1,254,
                                          3.74%           3.91%           3.93%
Spare mapping of 1.1's patch              33 of 35        35 of 35        35 of 35
Placed cells                              31,812          31,787          31,923
Wire length                               355,582 um      354,283 um      361,500 um
Static IR drop                            0.66%           0.68%           0.68%
Sign-off                                  FAIL            PASS            PASS
========================================  ==============  ==============  ==============

The worst functional path of the final layout is the rounding stage's overflow flag from the shift register (+63.1 ps). Hold at FF is +2.4 ps, with 350 hold buffers against the baseline's 257. The power by class against the baseline (runs/28):

==========================  ==========  ==========
Class (mW)                  Baseline    Final
==========================  ==========  ==========
SRAMs, Liberty power        18.684      14.121
SRAMs, stated figure        25.000      25.000
Registers                   16.297      13.129
Clock tree                  5.099       3.998
Data buffers and inverters  4.570       4.236
Hold buffers                0.030       0.039
Combinational cells         6.315       6.272
Spare cells                 -           0.320
Total                       75.996      67.115
==========================  ==========  ==========

The clock tree class holds the 15 spare clock buffers. The figures rest on the SRAMs' typical-only view and count no glitches, so they are estimates (specification, The low-power block).

What was not done
-----------------

The slower edges at the spare clock buffers' inputs and the later clock of the flops behind them are stated, not removed. The spares' share stays over 3%.
