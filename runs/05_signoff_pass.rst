Run 05: whole sign-off with the figures recorded
================================================

Run 04 failed only the ``record`` check, because runs/signoff.csv did not exist yet. The same routed block (commit 1f86c76, with the floorplan check's fix of 8d8b1d4, which changes no layout) was signed off again with ``signoff run signoff/sfb.toml --record``, and the figures went into runs/signoff.csv.

::

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks were run on the routed block with the targets that ``make signoff`` now runs before the command:

::

   PASS utilization: 51.9% of the core less the keep-out (start 50%, at most 60% once placed)
   PASS keepout: 0 cells or rows and 0 wires below M5 inside; obstructions on M1 M2 M3 M4
   PASS slvt: 1222 of 37967 cells SLVT (3.2%, at most 35%)
   scan_chains PASS: 16 chains of 539 to 540 flops, 8634 scan flops, 0 off the chains, 0 on two chains
   scan_shift PASS: 16 chains of 539 to 540 flops (within 2%) shift 0011 and a walking one, 2208 steps at 5.0 ns
   reset_x PASS: route_detail.v, tf_ready, reg_ack, reg_rdata and dac_data known and dac_data 0
   latency PASS: coefficient address to DAC output 8 cycles in every lane and tap (specified 8, bound 10)
   read_ports PASS: 28 read ports, worst setup slack 620.9 ps at SS (bank 1 lane 1), longest path 28.0 um (bank 0 lane 3)

The floorplan check had first stopped on the routed DEF, because it walked routed wires with a method that this OpenROAD does not have and counted fill and decap cells as utilization (95.7%). Both were fixed in 8d8b1d4, and the damaged layout of its bad input now also carries an M2 wire across the keep-out, which the check catches.

Not judged by the command and not checked by the project: the SRAMs' own layout (the kit has no GDS for them), the 27,479 markers of the stock DRC rules, and antenna rules (ASAP7 has none).
