Integration notes
=================

Tweed-SFB is delivered as one flat hard block. The chip carries two instances, one for each downstream RF port, and each instance abuts its transform block on the west and its DAC interface on the east.

Views
-----

=====================  =========================================================
View                   Contents
=====================  =========================================================
GDS                    the routed block, with the five SRAMs merged in
LEF                    outline, pins on their edges, obstructions up to M7
Liberty                one view for each corner (slow, typical, fast), each
                       written in a session of its own
Netlist                the final Verilog netlist with scan stitched
SPEF                   parasitics of each corner
SDC                    the functional and scan-shift constraints (ps, fF)
=====================  =========================================================

Clocks
------

core_clk comes from the DAC clock divider and enters mid-east. The block's DAC output registers are clocked by core_clk itself, so dac_data belongs to the divided clock at the boundary, on its rising edge. The top must time the DAC interface from the divider's output, with the 410 ps outside budget that the block assumes. The transform block must launch tf_data, tf_valid and tf_last from the same core_clk and capture tf_ready on it, with 330 ps outside the block each way. The port budgets count from the mean clock arrival at the block's registers, so the top balances its tree to the block's insertion delay, which the Liberty views give.

reg_clk enters on the north edge and is asynchronous to core_clk. The register port's budget is 1.8 ns outside the block each way.

In scan shift both clock ports take the 200 MHz tester clock, and the chains may cross between the two domains through lockup latches.

Resets
------

core_rst_n and reg_rst_n are asynchronous, active low and synchronized inside the block. Each must be held low for at least four cycles of its clock, and a core reset for at least four reg_clk cycles as well, so that the register side sees it. Either can be applied alone.

Power
-----

The block's supply pins are M7 straps. The top connects them from its M8 and M9 grid and must place its vias along every strap. The static IR drop limit of 3% of the supply is the block's whole share; the top's own drop comes on top of it and must be budgeted by the chip. Each SRAM is counted at 5 mW.

Keep-out
--------

The 22 x 22 um south-east corner holds no cells and no block wiring below M5, rails included, for the process monitor and thermal sensor that the top places beside the DAC. The top may route through it on M5 and above only where the block's own M5 to M7 wiring leaves room.

Register port and software
--------------------------

The register map and every outcome at the port are in the interface specification. Coefficients are loaded with the block disabled and idle (STATUS.CORE_IDLE). SHIFT is written before ENABLE. Counters may be read or read and cleared at any time while the core is out of reset.
