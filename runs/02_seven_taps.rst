Run 02: synthesis and placement at T = 7
========================================

With T = 7, synthesis gave 30,642 cells and 8,640 registers (12,338 um2 including the SRAMs) and the core grew to 194.8 x 139.3 um. Detailed placement reached WNS +49.2 ps with TNS 0, against the specification's bound on placed timing of -41 ps, and 32,427 placed cells besides 3,258 taps. SLVT stays a small share (the floorplan check reads it on the placed layout).

The worst paths are the second stage of the multipliers, from the carry-save rows to the 28-bit product:

::

   Startpoint: u_lane0.g_tap[2].u_multiplier.sum_q[0]
   Endpoint: u_lane0.g_tap[2].u_multiplier.product_q[27]
   Path Group: core_clk
                                    49.21   slack (MET)

The same stage of the other multipliers follows within 6 ps. Tap 6, which T = 7 adds, takes its operands one cycle later and is no worse than the others. These paths will lose part of their margin to clock skew at the clock tree, so they are the first to watch.

Not run at this stage: the clock tree, hold, routing and every sign-off check that needs them.
