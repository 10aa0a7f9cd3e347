Run 23: the compact outline from synthesis to global routing
=============================================================

The compact outline of release 3.0 is built with ``make GRADE=compact THREADS=8`` from the 1.3 sources at 813.8 ps, into build/sfb_compact, at commit 6258c11 (the floorplan) with the targets of 65cdeef. The first floorplan met every aim of the plan: the start at 70% within half a point, the die under its goal, worst setup at SS well above -41 ps after placement, and no gcell edge short of tracks at global routing. No second floorplan was tried, so this record has one set of figures and no before-and-after table.

First synthesis
---------------

=============================  ===================  ===================
Synthesis, 813.8 ps            1.3 sources          1.0 RTL (run 02)
=============================  ===================  ===================
Cells                          30,961               30,642
Registers                      8,647                8,640
Area, SRAMs included (um2)     12,353               12,338
Cells after the scan swap      5,396.8 um2          5,380.7 um2
=============================  ===================  ===================

The 1.3 sources hold the 1.1 and 1.3 logic in the RTL, which costs 319 cells and 16.1 um2 after the scan swap over 1.0's RTL. Synthesis estimates +4 ps at 813.8 ps on the multiplier's second stage, before layout.

Floorplan
---------

::

   floorplan: cells 5396.8 um2 (scan), taps 109.4 um2, SRAMs 7780.5 um2
   floorplan: core 166.158 x 117.450 um, die 170.478 x 121.770 um (20759.1 um2, 1.4000:1), start 69.82%
   floorplan: north row of SRAMs ends with its channel at 162.91 um
   floorplan: south row of SRAMs ends with its channel at 109.16 um
   floorplan: bank 0 held in 5.0 x 51.0 um at (112.4, 45.2)
   floorplan: 58 east pins from 55.452 to 66.396 um, 0.192 um apart
   floorplan: 81 north pins from 152.892 to 168.252 um, 0.192 um apart
   floorplan: 33 south pins from 42.444 to 48.588 um, 0.192 um apart
   floorplan: 131 west pins from 51.564 to 70.284 um, 0.144 um apart

The die is 27.3% smaller than 1.3's 28,560.6 um2 and 241 um2 under the 21,000 um2 goal. The SRAMs stand in a north row of three (DL0, DL2, CF0) and a south row of two (DL1, CF1), each MY with its pins east into a 20 um channel (specification, The compact outline). The floorplan check on the stitched layout (``make GRADE=compact check-floorplan CHECKED_DEF=build/sfb_compact/scan_stitch.def``):

::

   PASS utilization: 70.46% of the core less the keep-out at the start (70% within 0.5 point)
   PASS outline: die 170.478 x 121.770 um, 1.4000:1 (1.4 within 0.0035)
   PASS die_area: die 20759.1 um2 (at most 21000 um2)
   PASS keepout: 0 cells or rows and 0 wires below M5 inside; obstructions on M1 M2 M3 M4
   PASS pins: 0 ports off their edge
   PASS pin_order: 303 signal pins against 303 in views/sfb.lef; 0 edges off the released order
   PASS macro_keepout: 0 SRAMs within 2.0 um of the keep-out
   PASS orientation: 5 SRAMs, turned:
   PASS chains: 16 chains of 540 to 541 flops, 0 scan flops off the chains
   PASS slvt: 1521 of 32449 cells SLVT (4.7%, at most 35%)

The stitched layout reads 70.46% where the floorplan counted 69.82%, because the scan enable tree (207 buffers) and the lockup latches come in after the floorplan, and the 2,419 inserted taps take 70.6 um2 where the floorplan estimated 109.4 um2. The start stays within half a point, with 0.04 point to spare. With the bad inputs of tests/cases/floorplan_bad/ the check fails as it must (``make GRADE=compact check-floorplan-compact-bad``). On the stitched layout, in CI, the crowded case fails the start rule. On the final layout of run 24:

::

   FAIL pin_order: ... north edge: 1 released pins elsewhere reg_ack, 0 others ; west edge: 0 released pins elsewhere , 1 others reg_ack; west edge: order differs from place 0 (tf_data[33] where tf_data[50] was)
   FAIL utilization: 78.94% of the core less the keep-out once placed (start 70%, at most 75%)
   FAIL macro_keepout: 1 SRAMs within 2.0 um of the keep-out u_coefficients.u_sram1.u_macro
   FAIL die_area: die 21180.6 um2 (at most 21000 um2)

Placement
---------

==================================  ===================  ===================
Stage, SS with 5% OCV               compact, 69.8%       1.3, 50.0%
==================================  ===================  ===================
Global placement, before repair     +63.3 ps             +51.3 ps
Detailed placement                  +45.0 ps (TNS 0)     +38.4 ps (TNS 0)
Placed cells, without taps          32,579               32,501
SLVT cells, placed                  1,647 (5.1%)         1,995 (6.1%)
Clock tree                          +28.7 ps             +30.7 ps
Global route, after its repair      +29.8 ps             +41.2 ps
==================================  ===================  ===================

Worst setup endpoints by class after detailed placement (reports/place_detail_ends.txt, core_clk group):

==============================================  ===============  ===============
Class                                           compact          1.3
==============================================  ===============  ===============
Multiplier, second stage (product_q)            +45.0 ps         +42.0 ps
Lane adder (sum_q)                              +47.9 ps         +38.4 ps
Lane, shift, round and range (overflow_q)       +61.2 ps         +61.0 ps
Multiplier, first stage (sum_q)                 beyond the 20    beyond the 20
==============================================  ===============  ===============

The compact placement is 6.6 ps better than 1.3's at the same stage. The array is smaller, so the lane adders, which sum the products of seven tap columns, have shorter wires: they were 1.3's worst class and are 9.5 ps better here. The worst path is now the multiplier's second stage of lane 3, tap 4. At global routing the compact outline is 11.4 ps behind 1.3, and after detailed routing it is within 8.6 ps of it (run 24).

.. image:: compact_placed.png
   :alt: the placed compact outline

Global routing and the congestion map
-------------------------------------

::

   [INFO GRT-9010] 52 gcell edges exceed the adjusted capacity by 53 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (86.6, 82.1) (88.9, 84.4) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 420599 um
   ... repair under the routed estimates ...
   [INFO GRT-9010] 43 gcell edges exceed the adjusted capacity by 43 tracks; all have free tracks.

No gcell edge is short of tracks, in the first route or after the repair. The first route left 52 edges over the capacity less the 25% that the flow keeps back for detailed routing, and after the repair 43 remain (1.3: 28 at the end of its global route, the grade 20). The final congestion report lists 40 gcells: 18 at x = 110 um (y = 50 to 67 um), where the band meets the first bank column, 19 at x = 87 to 88 um (y = 64 to 95 um), at DL2's pin edge, and 3 at CF0's pin edge (x = 141 um). Three of them are two tracks over, the rest one. DL2's pin edge is busy because its line registers stand in the channel of DL0 and DL1, west of the SRAM, so its read data leave its pins and turn west (runs/26). The first route was 2.7% shorter than 1.3's (432,348 um).

``make GRADE=compact congestion-map`` reads the global route's guides: for each gcell, the nets on each layer against that layer's tracks through it, with no track below M5 over an SRAM, and the busier of the two directions. By region, against 1.3's layout read the same way:

==================================  =====================  =====================
Region                              compact: mean, p99,    1.3: mean, p99,
                                    gcells over 90%        gcells over 90%
==================================  =====================  =====================
DL0's channel (north-west)          41%, 85%, 13           23%, 79%, 1
DL1's channel (south-west)          49%, 91%, 46           23%, 71%, 0
DL2's channel                       35%, 76%, 2            42%, 79%, 6
CF0's channel                       34%, 79%, 7            37%, 79%, 7
CF1's channel                       45%, 79%, 0            30%, 76%, 0
Band between the SRAM rows          45%, 85%, 58           37%, 79%, 26
Bank columns (their bounding box)   31%, 68%, 0            26%, 62%, 0
Die                                 34%, 82%, 127          25%, 76%, 67
==================================  =====================  =====================

The busiest region is the channel of DL0 and DL1 at x = 35 to 55 um, where both SRAMs' line registers stand and the band's traffic from the input stage passes east. Its p99 of 91% in DL1's channel is the one figure above 90%, and it is where the map shows its red gcells, in a column at x = 38 to 42 um. The band is next, with its hot gcells at the mouths of DL2's and CF1's channels (x = 105 um). The bank columns are the quietest region. The map's array region is their bounding box, which holds the banks and their operand registers, while the multipliers stand in the channels and the band (runs/26). In the map (runs/compact_congestion.png) blue is below half the tracks, green and yellow up to 90%, and red over 90%. Over the SRAMs only M5 to M7 count, so their horizontal stripes are M6 wiring that crosses them.

.. image:: compact_congestion.png
   :alt: congestion map of the compact outline at global routing

The detailed router completed this layout with no violation (run 24), so the channel of DL0 and DL1 was left at 20 um. A wider channel there would push CF1 and the array east against the keep-out's halo.

Not run here: a second floorplan, because the first met every aim; a seed or density sweep.
