Run 28: the low-power block's baseline
======================================

The low-power block of release 4.0 must draw at most 70.0 mW at TT on the sustained stream of the workload run, in 1.3's outline. Fresh layouts of the same RTL have drawn 75.5 to 77.0 mW, so every lever is measured against a baseline of our own: the 1.3 sources unchanged, built with the low-power flow in the kept outline and routed, then judged by the sign-off's power check on the locked window. The baseline is the level ``lp_baseline`` (``make GRADE=lp_baseline``, build/sfb_lp_baseline, design_lp_baseline.json, signoff/sfb_lp_baseline.toml), which shares its constraints and settings with ``lp``. It is never released.

We built it three times, once for each step of the flow, at commits 4be0f32, 3a884a5 (with the leaf slew aim alone) and e29a10e, and ran ``signoff run signoff/sfb_lp_baseline.toml --only placement,power,ir,slack,clocks,electrical`` on each routed block (8 threads for the layout, 7 and 4 for the later runs). The third build is the baseline.

Flow steps
----------

======================================  ============  ============  ============
Figure (sign-off, TT, workload window)  1.3's flow    leaf aim      baseline
======================================  ============  ============  ============
Power                                   75.97 mW      76.07 mW      76.00 mW
Clock power (report's group)            5.18 mW       5.23 mW       5.10 mW
Clock slew at TT                        33.0 ps       32.7 ps       31.5 ps
Setup at SS, func                       +38.4 ps      not run       +34.0 ps
Hold at FF                              +1.5 ps       not run       +2.0 ps
======================================  ============  ============  ============

The first build uses 1.3's flow settings in the kept outline, and comes out at 1.3's 75.97 mW. The second aims the tree's leaf clusters at 45 ps of slew (``-max_slew``), as the plan asks. The tree builder had already given a routed slew of 33 ps at TT, and with the aim it built the same kind of tree, at 32.7 ps and +0.10 mW, which is within the spread of a fresh layout. No slower leaf was kept, because none saved power. The third build also lets setup repair spend slack beyond its margin for power, downsizing and removing buffers (the router's own option, set in tools/). It moved the total by -0.07 mW. So the flow's own levers are worth nothing measurable on this block, and the savings below come from the RTL.

We also tried the router's ``repair_timing -recover_power`` after the tree's setup repair. It repaired hold and rebuilt logic cones, and added area (13,578 to 13,591 um2, 176 hold buffers in a trial on the baseline's tree), so it was taken out again.

Power of the baseline
---------------------

By class (``make GRADE=lp_baseline power-classes``):

==========================  =========  ========  =======
Class                       Instances  mW        Share
==========================  =========  ========  =======
SRAMs, Liberty power        5          18.684    24.6%
SRAMs, stated figure        5          25.000    32.9%
Registers                   8,650      16.297    21.4%
Clock tree                  604        5.099     6.7%
Data buffers and inverters  6,686      4.570     6.0%
Hold buffers                257        0.030     0.0%
Combinational cells         17,739     6.315     8.3%
Total                                  75.996
==========================  =========  ========  =======

1.3's classes (run 14) are 18.75, 25.0, 16.19, 4.96, 4.36, 0.03 and 6.39 mW, so the baseline lies within 0.2 mW of 1.3 in every class. By unit (``make GRADE=lp_baseline power-units``), where synthesis has left a logic cell without its unit's name, the cell is counted with the unit of the first named cells that its outputs reach:

======================  ======  =========  =======
Unit                    Cells   mW         Share
======================  ======  =========  =======
u_delay_line            1,222   27.049     35.6%
u_coefficients          2,223   19.716     25.9%
lanes                   18,000  14.453     19.0%
clock tree              572     4.872      6.4%
u_line_registers        5,303   3.636      4.8%
window banks            2,375   3.516      4.6%
u_input                 1,920   1.621      2.1%
u_sequencer             555     0.539      0.7%
reaches no unit         730     0.319      0.4%
u_counters              509     0.158      0.2%
u_core_access           258     0.086      0.1%
u_register_port         264     0.027      0.0%
======================  ======  =========  =======

The two SRAM units carry the SRAMs' stated 25 mW and 18.7 mW of their Liberty power. The lanes are mostly logic: their 784 product flops alone draw 2.15 mW.

Activity
--------

``make GRADE=lp_baseline activity-groups`` reads the sign-off's own activity of the window (1,582 core cycles) and gives, for each SRAM and each register group, the fraction of cycles in which its clock pin rises against the fraction in which it is used or its data change. For a register group the data figure is the mean over its bits and that of its busiest bit, so the group changes in at least the larger of the two.

=============  ===========  ===========  ===========  ========
SRAM           Clock edges  Chip enable  Write        Power
=============  ===========  ===========  ===========  ========
CF0            1.000        0.948        0.000        3.78 mW
CF1            1.000        0.948        0.000        3.83 mW
DL0            1.000        0.603        0.091        3.66 mW
DL1            1.000        0.574        0.091        3.72 mW
DL2            1.000        0.545        0.081        3.70 mW
=============  ===========  ===========  ===========  ========

The delay-line SRAMs are enabled in 6.9 cycles of 12 (the plan counted 8.07, from the full seven tap reads and 1.07 writes a frame), and the coefficient SRAMs in every running cycle, which is 94.8% of the window.

======================================================  =====  ======  ===========  ===========  =======
Register group                                          Flops  Clock   Data, mean   Data, max    mW
======================================================  =====  ======  ===========  ===========  =======
u_lane*.g_tap[*].u_multiplier.product_q                 784    0.950   0.413        0.510        2.151
u_lane*.g_tap[*].u_multiplier.sum_q                     756    0.950   0.441        0.548        1.893
u_lane*.g_tap[*].u_multiplier.carry_q                   644    0.950   0.376        0.526        1.520
u_bank*.operand_q                                       320    0.948   0.443        0.506        1.006
u_line_registers...word_q                               1,536  0.213   0.105        0.142        1.004
u_line_registers.transport_q                            384    1.000   0.434        0.506        0.964
u_coefficients.operand_q                                288    1.000   0.471        0.664        0.875
u_bank*.slot_entries[*].entry_q                         640    0.474   0.217        0.258        0.856
u_input.queue_data_q                                    512    1.000   0.066        0.077        0.807
u_coefficients.write_data_q                             336    1.000   0.000        0.000        0.521
u_delay_line.write_data_q                               256    1.000   0.130        0.147        0.453
u_lane*.u_adder tree rows and sum                       352    0.950   0.405-0.473  0.452-0.519  0.963
u_input.beat_q                                          128    1.000   0.261        0.286        0.293
u_input.low_q                                           128    1.000   0.130        0.143        0.225
u_counters.count_q                                      96     1.000   0.005        0.073        0.147
======================================================  =====  ======  ===========  ===========  =======

The groups behind the lane, bank and line-register gates already clock only when they work. The input queue, the coefficient write data, the delay-line write data, the input's low half and the counters clock in every cycle and change in at most 15% of them: 1,328 flops and 2.15 mW.

Expected savings
----------------

Written from the figures above before the levers were built:

- SRAM clock gates. An SRAM clock edge costs 2.69 pJ in the macro's view, 3.30 mW at 1.2288 GHz. Gated by its registered chip enable, each delay-line SRAM saves 3.30 mW times the cycles it is not used: 1.31, 1.41 and 1.50 mW for DL0, DL1 and DL2, and each coefficient SRAM 0.17 mW in the 5.2% of the window that is not running. Together 4.56 mW, an estimate since it rests on the SRAMs' typical-only view.
- Registers behind gates. The 1,328 flops above would keep their clock pins quiet in 85% to 100% of the cycles. At 0.645 fJ a flop a cycle for the clock pin's internal energy and about 0.49 fF of pin load on the tree, that is 1.0 to 1.3 mW, less about 40 uW for 19 gates.
- Products in carry-save form. 784 product flops (2.15 mW) and 28 product adders go, and about 250 flops of two carry-save rows per lane come in at the same clock rate (about 0.7 mW), for 1.1 to 1.4 mW with the adders' logic.
- Clock tree. The gated groups' leaves stop with their gates, and the leaf buffers that fed them with them: 0.5 to 1.0 mW of the tree's 5.1 mW.

Together 7.2 to 8.2 mW against the 6.0 mW needed, about 68 mW.

What was not run
----------------

The baseline was not taken through the ECO stage, the spare cells or the whole sign-off: its routed block is judged only for power, IR drop, slack, clocks and electrical limits, and none of its figures is released.
