Run 30: the low-power block's first full pass and whole sign-off
================================================================

The low-power block at commit dc3f2e1 (the RTL of e84e590) was taken on from run 29 through detailed routing, the ECO stage on sign-off's extraction, 1.2's spare cells with their repair, the GDS and the views, and ``make THREADS=8 signoff-lp`` ran every own check of 1.0 to 1.3 on the final block and then ``signoff run signoff/sfb_lp.toml``. The block draws **67.03 mW** at TT on the locked window, 2.97 mW under the 70.0 mW goal and 8.96 mW under the baseline, and the goals pass. The sign-off ended in SIGNOFF FAIL with 27 checks passed and three failed: clocks (a spare flop's clock slew), rebuilt (no committed views yet) and record (no row of sfb_lp in runs/signoff.csv yet). Four own checks failed too.

::

   figures: ... wire_length_um=3.5558e+05 power_mw=67.032 period_ns=0.8138 setup_slack_ns=0.045015 hold_slack_ns=0.002016
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 70.922 ps (at most 60), spare12_d053_sdfh_1/CLK; 6 of 8295 pins over
   ERROR rebuilt      0 of 1 items passed
           error run: rebuilt.committed: there is no file views/sfb_lp/sfb.lef
   SIGNOFF FAIL sfb_lp (not signed off): 27 passed; failed: clocks, rebuilt, record

Power, lever by lever
---------------------

By class at TT on the window (``make GRADE=lp power-classes``). The middle column is the clock gates alone, the RTL of 775307e routed by the same flow and judged with ``--only placement,power,ir,slack,clocks,electrical`` (without spares). 1.3's classes are run 14's.

==========================  ========  ==========  ===========  ==============
Class (mW)                  1.3       Baseline    Clock gates  Low-power block
==========================  ========  ==========  ===========  ==============
SRAMs, Liberty power        18.75     18.684      14.141       14.114
SRAMs, stated figure        25.00     25.000      25.000       25.000
Registers                   16.19     16.297      14.515       13.122
Clock tree                  4.96      5.099       4.019        3.954
Data buffers and inverters  4.36      4.570       4.234        4.233
Hold buffers                0.03      0.030       0.069        0.045
Combinational cells         6.39      6.315       6.353        6.256
Spare cells                 0.31      -           -            0.309
Total                       75.97     75.996      68.331       67.032
==========================  ========  ==========  ===========  ==============

Without its spares, which the baseline lacks, the block draws 66.72 mW, 9.27 mW under the baseline:

==================================  ===========  ==============  ===================================
Lever                               Expected     Measured        Where it shows
==================================  ===========  ==============  ===================================
SRAM clock gates                    4.56 mW      4.54 mW         SRAMs' Liberty power, gates' build
Registers behind gates              1.0 to 1.3   1.78 mW         registers, gates' build
Clock tree behind the new gates     0.5 to 1.0   1.08 mW         clock tree, gates' build
Buffers and inverters               -            0.34 mW         fewer hold multiplexers' buffers
Hold buffers and other logic        -            -0.08 mW        gates' build, 395 more hold buffers
Products in carry-save form         1.1 to 1.4   1.61 mW         registers 1.39, logic 0.10, the
                                                                 rest 0.12
==================================  ===========  ==============  ===================================

The gates' build gives the first five rows (75.996 to 68.331 mW) and the full block the last (68.331 to 66.723 mW), so the rows add up to the 9.27 mW. Every lever reached its estimate, and the register gates and the tree went past it, because a gated flop also stops its share of the leaf's wire and because the gates took about 980 hold multiplexers out of synthesis. The SRAM lever came out as computed from the baseline's activity, not the plan's 3.25 mW, because the delay-line SRAMs are used in 6.9 of 12 cycles, not 8.07. The SRAM figures rest on the macro's typical-only view and are estimates. That view charges a full 2.69 pJ for every clock edge, whether the SRAM is enabled or not, and the SRAM lever's whole saving comes from it: without it the block would draw about 71.6 mW. A compiled SRAM that gates its own clock on its chip enable would show little of this saving. The power check also counts no glitches, since its activity comes from a simulation without cell delays, so what the carry-save tree does to glitch power is not measured.

Each SRAM's clock pin now rises exactly in its chip-enable cycles (``make GRADE=lp activity-groups``, the sign-off's own activity):

=============  ===========  ===========  ========
SRAM           Clock edges  Chip enable  Power
=============  ===========  ===========  ========
CF0            0.948        0.948        3.56 mW
CF1            0.948        0.948        3.65 mW
DL0            0.603        0.603        2.36 mW
DL1            0.574        0.574        2.35 mW
DL2            0.545        0.545        2.20 mW
=============  ===========  ===========  ========

By unit (``make GRADE=lp power-units``), against the baseline: the delay line 27.05 to 22.28 mW, the coefficient store 19.72 to 18.82, the lanes 14.45 to 12.78, the clock tree 4.87 to 3.58, the input stage 1.62 to 0.81 and the counters 0.16 to 0.04 mW. The line registers (3.67) and banks (3.46) are as they were.

The estimate after global routing (run 29) read 64.23 mW, 2.80 mW under this figure. The spares account for 0.31 mW of that, and detailed routing and the ECO and spare stages for the rest.

Timing and layout
-----------------

=====================================  ==============  ===============  ===============================
Figure                                 Baseline        Low-power block  Worst path, low-power block
=====================================  ==============  ===============  ===============================
Setup at SS, func                      +34.0 ps        +45.0 ps         lane 2 final add (sum_q[29])
Setup at SS, shift                     +430.7 ps       +459.8 ps
Hold at FF / TT / SS                   +2.0/8.8/11.8   +2.0/5.1/6.0     reg_wdata[9] to its register
Clock slew at TT                       31.5 ps         70.9 ps          spare12_d053's flops
Port registers to mean arrival         11.0 ps         20.4 ps          (limit 40.7 ps)
Clock tree cells                       604             384
Hold buffers                           257             373
Placed cells                           33,941          31,812           1,189 of them spares
Wire length                            not run         355,582 um       (1.3: 356,325 um)
Static IR drop                         0.73%           0.66%            (goal 2.0%)
SLVT share                             not run         1.3%
=====================================  ==============  ===============  ===============================

On the baseline the worst paths were the multipliers' product adders (+34.0 ps). They are gone, and the lanes' worst path is now the final add of the lane sum (+45.0 ps), then the rounding stage's overflow flag from the shift register (+50.5 ps). Hold at FF is 2.0 ps, on the register port's input reg_wdata[9] to u_register_port.request_write_data_q[9], and the line registers' paths to the transport registers follow at 2.1 ps. The block has 116 more hold buffers than the baseline, 273 of them on the input ports at their 0 ps minimum budget as before and the rest on paths between gated and free leaves. Their power is 0.045 mW.

Own checks
----------

Passed on the final block: the floorplan check (kept outline with 0 of 303 pins off, 49.2% of the core less the keep-out once routed, under 55%), 16 scan chains of 505 to 506 flops flushed in simulation, the four-state reset on RTL and netlist, latency (8 cycles in every lane and tap), SLVT 1.3%, read ports (worst +650.3 ps, longest 18.6 um), spare reach (89 clusters, 1,189 cells, 19.9 / 9.9 um), the abstract check (outline, 305 pins and order equal to the released abstract) and its bad inputs, the integration check of two instances (1,122 port figures a corner within 2% or 2 ps), power by class and by unit, the activity of every group, and the scan_en settle check (1.78 ns). The sign-off's own mutants caught 100% of all and 85% of the control mutants, with three survivors in sfb_core_access.sv, unchanged from 1.3.

Failed, with their causes:

- **Clock slew at a spare flop (sign-off clocks).** The spare planner hangs each cluster's flops on the nearest ungated core_clk leaf that has room. The new gates took many leaves off that list, so 42 of the 89 clusters hang on leaves more than the planner's 15 um away and 8 on leaves over 70 um away (1.1's layout had two over 15 um, at 55 and 61 um), spare12_d053 on one 117.6 um away, whose far end sees 70.9 ps. No functional register is over 60 ps.
- **Spare mapping, 33 of 35.** eco11_lane0_sign_gate's point lies between u_lane0.sample_q[13] and the XNOR2 that drives it, 10.6 um from the nearest spare XOR2 (10 um reach), and eco11_copy_select_n_gate finds no AO22 within 20 um.
- **SRAM clock lead.** DL1's pin leads the mean arrival by 40.9 ps and DL2's by 39.4 ps at FF, over the 39 ps that the specification keeps; the others lead by 32.1 to 38.8 ps, and hold at the SRAM inputs is met. The flow aims at 35 ps within 5 ps on the tree's estimates, and the extraction adds a few picoseconds.
- **Spare timing case.** It waits for sfb_lp's recorded setup slack in runs/signoff.csv, which the record adds.
- The grade's crowded floorplan fault, 1,300 um2, left the low-power block at 54% and passed. The low-power block has a fault of its own (2,000 um2, make check-floorplan-lp-bad, which fails as it must), and make signoff-lp now runs it.

The spares also come to 3.74% of the placed cells, over the plan's 2 to 3%, because the block has 3,318 fewer cells than the baseline outside the spares and the 10 um reach over the lanes still takes 79 datapath clusters.

What was not run
----------------

No burn-down of the failures was made in this run. The rebuilt check waits for the views to be committed, and the record for the first row of the level.
