Run 01: first synthesis and placement at T = 6
==============================================

The first full-size synthesis of the block at T = 6 gave 27,015 cells and 7,644 registers, with 3,963 um2 of standard cells besides the SRAMs. The plan had expected about 6,000 um2 and 45,000 to 50,000 placed cells. The multipliers came out at about 160 cells each, and the line-register selects smaller than estimated.

The floorplan sized the core from this area after the scan swap at 50% utilization less the keep-out: 189.9 x 135.8 um. Detailed placement reached a WNS of +50.4 ps with TNS 0 and 28,855 placed cells. All ten rules of the floorplan check passed, and every read port's operand register stood within 8.9 um of its bank.

Two floorplan faults were found and fixed on the way. DL0 snapped 0.03 um above the core, so the SRAMs are now placed 0.1 um below the core's top. The first bank regions, placed at the centroids of a free placement, all fell within 12 um of each other and overlapped, which stopped legalization (DPL-0036). The banks now stand in one column per tap of the MAC array, and 14 read ports that had been 15 to 27 um from their banks came within 9 um.

Decision: with 28,855 placed cells at T = 6 and the clock tree and hold buffers still to come, T = 7 comes nearest to 50,000 placed cells of the allowed values 5, 6 and 7. T is 7 from run 02 on.
