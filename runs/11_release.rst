Run 11: release 1.0, make signoff from a clean checkout
=======================================================

A fresh clone of commit f2a3a0a (tag v1.0), with an empty build folder and an empty HOME, was built and signed off with ``make signoff THREADS=8``, followed by ``make views``. Both took 36 minutes together: synthesis to the ECO stage and the GDS, sign-off's extraction for the ECO, the views, the own checks and the integration check on the final routed block, and the whole sign-off. Every figure equals run 10's, so the record check passed against the figures recorded there, and the views built equal the released ones.

::

   PASS outline: die 199.962 x 142.830 um, 1.4000:1 (1.4 within 0.0030)
   PASS utilization: 50.8% of the core less the keep-out (start 50%, at most 60% once placed)
   PASS slvt: 1379 of 33331 cells SLVT (4.1%, at most 35%)
   eco: 0 cells added, 0 removed, 1 resized
   scan_chains PASS: 16 chains of 539 to 540 flops, 8634 scan flops, 0 off the chains, 0 on two chains
   scan_shift PASS: 16 chains of 539 to 540 flops (within 2%) shift 0011 and a walking one, 2208 steps at 5.0 ns
   reset_x PASS: eco.v, tf_ready, reg_ack, reg_rdata and dac_data known and dac_data 0
   latency PASS: coefficient address to DAC output 8 cycles in every lane and tap (specified 8, bound 10)
   read_ports PASS: 28 read ports, worst setup slack 642.1 ps at SS (bank 4 lane 0), longest path 26.9 um (bank 5 lane 2)
   check_integration PASS: pins, supply straps, keep-out and port timing at slow, typical, fast within 2% or 2 ps
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, antenna, levels, faults

   slack     setup/func/SS   0.046364 ns, u_lane0.g_tap[5].u_multiplier.sum_q[10] to u_lane0.g_tap[5].u_multiplier.product_q[27]
   slack     hold/func/FF    0.002223 ns, u_coefficients.write_data_q[94] to u_coefficients.u_sram0.u_macro/wd_in[94]
   clocks    port_skew/func/SS/core_clk  0.011309 ns (at most 0.04069); 0 of 210 port registers over
   clocks    slew/func/TT    36.537 ps (at most 60)
   ir        drop/VDD 0.67771 %, drop/VSS 0.74843 % (block goal 2%)
   power     total           75.52 mW on the run test=workload, mode func, corner TT
   lvs       opens           0 of 37673 nets open
   mutants   control         80 % (at least 70), 16 of 20 caught
   coverage  lines           99.634 %, 544 of 546 covered
   goals     die_area_um2    28561 (at most 28700)

The integration check compared 1,122 port figures of the two instances at each corner with the routed block's own timing. The largest differences:

========  ==============  ==========  ================
Corner    Check           Difference  Port
========  ==============  ==========  ================
slow      setup           +0.6 ps     reg_addr[11]
slow      hold            +0.1 ps     scan_in[11]
slow      output late     +0.5 ps     scan_out[14]
typical   output late     +0.5 ps     tf_ready
fast      setup           +0.3 ps     reg_addr[3]
fast      output early    -0.2 ps     scan_out[1]
========  ==============  ==========  ================

What was not checked: the SRAMs have no layout in the kit, so DRC and LVS see them as their LEF pins, and their timing rests on typical-only views derated by 10%, so every figure through them is an estimate. The views were checked by the project's integration script in a top of two instances, not by a top-level flow.
