Run 04: clock tree, routing, GDS and the first whole sign-off
=============================================================

The placement of run 03 was taken through the clock tree, routing, the GDS merge and the hand-off views, and the sign-off command was run whole on the routed DEF and its GDS (commit 1f86c76, 8 threads). Every check passed but one, ``record``, which needs runs/signoff.csv (written by a run with ``--record``).

The first whole run failed bench, coverage, mutants and gatesim on ``test=enable_disable``, because the bench's aimed stops had not yet been committed with their cases. The second run, after commit b217926, passed them all.

Three problems were met and fixed on the way:

- In the shift mode both clocks come from the tester clock, and the short reg_clk tree (about 64 ps) met core_clk's 230 ps, so every crossing register from reg_clk to core_clk missed hold by up to 113 ps. Seven delay buffers at the reg_clk root bring its mean arrival to core_clk's, in place of some hundreds of hold buffers.
- scan_en is held by case analysis in both modes, so repair skipped it and its slew reached 0.39 ns at SS (limit 0.32). Repair now runs with the case analysis lifted for that net.
- 48 ports met logic with no buffer, which sign-off's electrical check asks for, so the ports are buffered before the tree.

=====================================  ==============  ===============  ==============  ==============
Figure                                 Placement       Clock tree       Global route    Sign-off
=====================================  ==============  ===============  ==============  ==============
Setup WNS, SS func (ps)                +46.4           +31.4            +33.0           +48.0
Hold WNS, FF (ps)                                      +7.7             +9.0            +7.6
Cell area (um2, with SRAMs)            13,441          13,738           13,833          13,749
Utilization                            49.7%           50.8%            51.1%           51.0%
Overflow                                                                0 (38 edges
                                                                        over the
                                                                        adjusted
                                                                        capacity)
Router violations                                                                       0
=====================================  ==============  ===============  ==============  ==============

Lines from the sign-off report:

::

   slack     setup/func/SS   0.047996 ns, u_lane0.g_tap[4].u_multiplier.increment_q[0] to u_lane0.g_tap[4].u_multiplier.product_q[27]
   slack     hold/func/FF    0.007586 ns, reg_wdata[8] to u_register_port.request_write_data_q[8]
   clocks    port_skew/func/SS/core_clk  0.0039187 ns (at most 0.04069); 0 of 210 port registers over
   clocks    slew/func/TT    25.707 ps (at most 60)
   ir        drop/VDD        0.78914 % (at most 3), 5.52 mV
   power     total           76.6 mW on the run test=workload, mode func, corner TT
   routing   rules           0 violations
   drc       deck            ran 258 rules
   lvs       opens           0 of 42309 nets open
   mutants   control         80 % (at least 70), 16 of 20 caught

The block has 37,967 placed cells, against the plan's estimate of about 50,000. There are about 4,470 hold buffers, above the plan's 3,000, most of them an 8 ps margin added at the clock tree and global route; the margins were not tuned further. The SRAM figures rest on typical-only views derated by 10%, so the paths through the SRAMs are estimates, and the kit has no GDS for the SRAM, so DRC and LVS see each SRAM as its LEF pins only. DRC ran on 60 of the die's 300 windows, and the 27,479 markers of the stock rules are not judged by the command.
