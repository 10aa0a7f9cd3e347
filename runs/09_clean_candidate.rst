Run 09: make signoff from a clean checkout of the first release candidate
=========================================================================

A fresh clone of commit e02f527, with an empty build folder and an empty HOME, was built and signed off with ``make signoff THREADS=8``, followed by ``make views``. Both took 32 minutes together: synthesis to the ECO stage and the GDS, sign-off's extraction for the ECO, the views, the own checks and the integration check on the final routed block, and the whole sign-off. The routed netlist equals run 08's byte for byte, so the flow repeats exactly at a fixed thread count, and the record check passed against the figures recorded from run 08.

::

   PASS outline: die 199.962 x 142.830 um, 1.4000:1 (1.4 within 0.0030)
   eco: 1 cells added, 0 removed, 0 resized
   read_ports PASS: 28 read ports, worst setup slack 626.7 ps at SS (bank 4 lane 1), longest path 26.9 um (bank 5 lane 2)
   check_integration PASS: pins, supply straps, keep-out and port timing at slow, typical, fast within 2% or 2 ps
   PASS  rebuilt      4 of 4 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, antenna, levels, faults

The candidate was not released. A review of the two clock and scan changes made at closure, on this layout, found that the SRAM clock pins hung straight on leaf nets of the tree slowed the registers on those nets (doc/design_review.rst, rows 24 to 27). No check failed on it: the sign-off's clock slew item counts register pins only, and two clock pins outside that count, DL1's SRAM clock pin and the clock gate of the tap-6 line register, were past the 60 ps target at TT. The fix went into run 10.
