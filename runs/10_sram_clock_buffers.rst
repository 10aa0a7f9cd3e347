Run 10: SRAM clocks through buffers of their own, recorded for the release
=========================================================================

The review of the closure changes on run 08's layout (doc/design_review.rst, rows 24 to 27) found that the SRAM clock pins, 25 fF each with 16 to 50 um of wire, hung straight on leaf nets of the tree and slowed every register on those nets. Each SRAM clock pin is now driven by a BUFx12f of its own, placed beside the pin in the channel that the SRAM's pins face and fed from the tree net that gives the lead (commits 3e368ee and c51d560). The reorder keeps the first flop of every chain run as stitched, as it kept the last. The block was rebuilt from the floorplan with ``make views THREADS=8`` and ``make release-views`` (commit 53cf51c), the own checks and the integration check were run on it, and the whole sign-off with ``--record``.

Two faults of the flow were met on the way:

- With each buffer and its output net both named sram_clock_N, sign-off's reading of its own SPEF left the five nets without parasitics (``fail SS: 5 of 37507 loaded nets have no or partial parasitics``), although the nets were routed. The buffers are now named sram_clock_buffer_N.
- The DEF and the netlist of a stage are written beside its database by the same recipe, and a rule without a recipe kept make from reading their new dates, so ``make views`` left the GDS of run 08 in place. The sign-off then failed DRC and LVS on the GDS (``293897 wires, vias or pins of the database are missing from the GDS``). Those rules now have a recipe, and a new GDS from the same routed block passed DRC and LVS on their own (``signoff run --only drc,lvs``). A clean checkout, which builds every file once, was not affected.

The ECO stage found one hold path at -1.7 ps at FF on sign-off's parasitics and mended it by resizing one buffer.

::

   cts: u_coefficients.u_sram0.u_macro clock lead at FF 26.4 ps
   cts: u_coefficients.u_sram1.u_macro clock lead at FF 37.3 ps
   cts: u_delay_line.u_sram0.u_macro clock lead at FF 29.2 ps
   cts: u_delay_line.u_sram1.u_macro clock lead at FF 36.0 ps
   cts: u_delay_line.u_sram2.u_macro clock lead at FF 39.0 ps
   eco: to repair: hold fast -1.7 ps; hold shift_fast -1.7 ps
   eco: 0 cells added, 0 removed, 1 resized
   read_ports PASS: 28 read ports, worst setup slack 642.1 ps at SS (bank 4 lane 0), longest path 26.9 um (bank 5 lane 2)
   check_integration PASS: pins, supply straps, keep-out and port timing at slow, typical, fast within 2% or 2 ps
   slack     hold/func/FF    0.002223 ns, u_coefficients.write_data_q[94] to u_coefficients.u_sram0.u_macro/wd_in[94]
   slack     setup/func/SS   0.046364 ns, u_lane0.g_tap[5].u_multiplier.sum_q[10] to u_lane0.g_tap[5].u_multiplier.product_q[27]
   clocks    port_skew/func/SS/core_clk  0.011309 ns (at most 0.04069)
   clocks    slew/func/TT    36.537 ps (at most 60)

Clock pins outside the sign-off's register count were read with OpenROAD on the extracted routed blocks of runs 08 and 10:

=======================================  ===================  ===================
Figure (OpenROAD extraction)             Run 08               Run 10
=======================================  ===================  ===================
Worst clock-pin slew, TT (ps)            54.5 (a clock gate)  23.6 (a clock gate)
Worst clock-pin slew, SS (ps)            83.1 (a clock gate)  32.7 (a register)
SRAM clock-pin slew, TT (ps)             19.8 to 40.9         16.3 to 16.4
core_clk register spread, TT / SS (ps)   47.7 / 69.5          30.0 / 40.1
=======================================  ===================  ===================

Against run 06, the first signed-off layout, and run 08:

=================================  ===================  ===================  ===================
Figure                             Run 06               Run 08               Run 10
=================================  ===================  ===================  ===================
Die                                199.098 x 143.640    199.962 x 142.830    199.962 x 142.830
                                   um, 1.386:1          um, 1.400:1          um, 1.400:1
Hold buffers                       4,470                225                  237
Placed cells                       37,967               33,301               33,331
Standard-cell area (um2)           5,968                5,667                5,658
Power at TT, workload (mW)         76.6                 75.5                 75.5
Setup WNS, SS, func / shift (ps)   +48.0 / +384.0       +43.5 / +462.8       +46.4 / +465.4
Hold WNS, FF, func / shift (ps)    +7.6 / +7.6          +2.5 / +2.5          +2.2 / +2.2
Hold WNS, SS / TT (ps)             +25.5 / +14.3        +3.9 / +7.4          +1.3 / +5.0
Clock skew (ps)                    13.9                 61.1                 32.8
Port skew, worst of both modes     7.2                  29.0                 13.2
Clock slew at TT, registers (ps)   25.7                 30.5                 36.5
IR drop, VDD / VSS                 0.79% / 0.70%        0.68% / 0.75%        0.68% / 0.75%
Read ports, worst slack, longest   +620.9 ps, 28.0 um   +626.7 ps, 26.9 um   +642.1 ps, 26.9 um
SLVT share                         3.2%                 3.3%                 4.1%
=================================  ===================  ===================  ===================

The clock skew is now the register spread with the SRAMs' intended lead, and no clock pin is near the 60 ps slew target. The register clock slew rose to 36.5 ps at one flop of the DL2 line register, within its limit. Hold at SS and FF sits within 1 to 3 ps of the specified uncertainty, which is what the repair now aims at. All SRAM figures rest on the typical-only views and are estimates.
