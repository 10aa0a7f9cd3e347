Run 06: make signoff from a clean checkout
==========================================

A fresh clone of commit 124638e, with an empty build folder, was built and signed off with ``make signoff THREADS=8``. It took 22 minutes: synthesis to GDS, the own checks on the routed block, then the whole sign-off. Every figure equals run 05's, so the flow repeats exactly at a fixed thread count, and the record check, now with runs/signoff.csv to compare against, passes.

::

   PASS slvt: 1222 of 37967 cells SLVT (3.2%, at most 35%)
   scan_shift PASS: 16 chains of 539 to 540 flops (within 2%) shift 0011 and a walking one, 2208 steps at 5.0 ns
   reset_x PASS: route_detail.v, tf_ready, reg_ack, reg_rdata and dac_data known and dac_data 0
   latency PASS: coefficient address to DAC output 8 cycles in every lane and tap (specified 8, bound 10)
   read_ports PASS: 28 read ports, worst setup slack 620.9 ps at SS (bank 1 lane 1), longest path 28.0 um (bank 0 lane 3)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` then wrote the hand-off views from the same build in 29 seconds: the LEF, Liberty and SPEF for the slow, typical and fast corners, the netlist and the SDC. They were not checked by a top-level flow.
