Run 20: the grade's spare mapping, views and integration
========================================================

Run 19 left two items of the grade open: the mapping of 1.1's patch onto the grade's spares failed, and the grade had no views, so [[rebuilt]] and the integration check could not run. This run closed both on the layout of run 19, which did not change (``make THREADS=8 signoff-1536``, commit 4f14d4a, 16.4 minutes). It ended in SIGNOFF PASS of sfb_1536 with 30 checks passed, rebuilt among them, and every own check of the grade passed.

Spare mapping
-------------

The mapping check looks for the 1.1 patch's cells (``eco11_*_gate`` and its four registers) in the layout that it judges, and takes the point that each serves from the cells on its nets there. The grade synthesizes the 1.1 function, so it found only the four registers and failed with "4 cells of the 1.1 patch (35 expected) and 951 spares found".

We now read the patch from 1.2's final layout, where it stands, and find its points in the grade's layout (``--patch-from``). A net of the patch is looked up in the grade by what it carries, a port or a pin of a named cell followed through buffers and inverters, and by the pins of the named cells on it. For example, the address decode's nets are the reg_addr ports, which the grade's own register-port logic loads, and a lane's sign gate sits on the D net of the lane's bit-13 DAC register, which in the grade also holds the gate that drives it. The first version took only the named register on that net, and lane 2's sign gate then missed its 10 um reach by 0.04 um. With the net's driver counted, as on 1.2's layout, its point moves about 0.4 um west and the gate maps at 9.7 um.

::

   eco11_lane0_sign_gate    XOR2  spare12_d036_xor2  XOR2x2  10   1.5 um
   eco11_lane2_sign_gate    XOR2  spare12_d043_xor2  XOR2x2  10   9.7 um
   spare_mapping PASS: 35 of 35 patch cells on spares of 11 clusters (spare12_c001, spare12_c004, spare12_c008,
   spare12_d034, spare12_d036, spare12_d043, spare12_d055, spare12_d062, spare12_d064, spare12_d066, spare12_d070)
   spare_mapping FAIL: 34 of 35 patch cells on spares ...; no spare for eco11_address_high_b_gate   (bad input)

The bit-13 registers of lanes 0 and 2 stand 4 um apart at the east edge, and the one datapath cluster between them (spare12_d036) has one XOR2. So the fit holds, but with 0.3 um to spare for the second sign gate.

Views
-----

The grade's first abstract listed VDD and VSS after the 303 signal pins, while 1.3's lists them first. The writer follows the order in which the database made its pins. 1.3's final database came through a DEF read, which makes the supply pins first, and the grade's did not. The views now put the supply pins first, and 1.3's views came out unchanged (cmp against views/). The grade's LEF then equals 1.3's line for line outside the obstructions, which differ inside the keep-out where each layout has its own M5 to M7 wiring. make GRADE=1536 check-abstract holds that, and fails on a moved pin, a renamed pin and a missing OBS section.

::

   abstract PASS: outline, 305 pins and their order equal the released abstract's
   check_integration PASS: pins, supply straps, keep-out and port timing at slow, typical, fast within 2% or 2 ps
   PASS timing_slow: 1122 figures of 2 instances compared, 0 off by more than 2% or 2 ps

The grade's LEF and Liberty views are committed in views/sfb_1536/, and the configuration lists them under [[rebuilt]]:

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfb_1536: 30 passed; not applicable: frozen, antenna, levels, faults

Before and after
----------------

==========================  =====================================  =====================================
Item                        Run 19                                 Run 20
==========================  =====================================  =====================================
spare mapping (own)         FAIL, 4 of 35 patch cells found        PASS, 35 of 35 on 11 clusters
abstract against 1.3's      not checked (supply pins last)         PASS, equal outside OBS
views, [[rebuilt]]          not written, N/A                       PASS, 4 of 4
integration, two instances  not run                                PASS, 1,122 figures a corner
whole sign-off              SIGNOFF PASS, 28 passed                SIGNOFF PASS, 30 passed
setup SS / hold FF          +38.7 / +2.4 ps                        +38.7 / +2.4 ps (same layout)
power at TT                 94.8 mW                                94.8 mW
==========================  =====================================  =====================================

Not run or open
---------------

The run used the cached build of the grade and of 1.2's layout. The clean-checkout rebuild of both levels is run 21. The spare mapping's translation of the patch's nets was checked on this one layout and its bad input; it has not been tried on a grade whose register names differ from 1.3's.
