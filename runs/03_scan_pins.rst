Run 03: scan pins clear of the coefficient SRAM
===============================================

The first CI run on a clean clone at T = 7 failed the floorplan check on one rule:

::

   FAIL scan_enable: 8666 of 8666 scan enables through 206 repeaters; the pin drives 1 cells, 1 of them over 20 um away

The scan pins had been placed over the plan's span of x = 36 to 90 um. With the core at 194.8 um, CF0 stands at x = 68 um, so scan_en landed at x = 86.7 um, right under the SRAM. No row lies there, and the legalizer moved the root buffer to x = 103.5 um, 21 um from its pin. The floorplan now keeps the scan pins to the part of the span that no SRAM covers (between DL1 and CF0), and the root buffer stands next to its pin.

After the fix, with the flow of commit 86eb922 at 4 threads:

=====================================  ==============  ==============
Figure                                 Run 02          Run 03
=====================================  ==============  ==============
scan_en root to pin                    not checked     under 20 um
Floorplan check                        not run         10 of 10 rules
Detailed placement WNS                 +49.2 ps        +46.4 ps
Placed cells (no taps, no SRAMs)       32,427          32,609
SLVT share                             5.3%            4.1%
Read port: operand to bank             not run         at most 3.4 um
Read port: bank flop to operand        not run         at most 23.4 um
=====================================  ==============  ==============

The early sign-off passed lock, placement, exceptions, constrained and sdc, and the stitched netlist was proved equal to the RTL.
