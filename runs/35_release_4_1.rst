Run 35: release 4.1, signed off from a clean checkout with all four levels
==========================================================================

A clean clone of commit 268e9b9, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8``. It rebuilt release 1.0 from the frozen RTL and flow, applied the 1.1 patch and repair, added the 1.2 spares and their repair, made the 1.3 change in metal, and held the result to the release build's hashes, then built the grade, the compact outline and the low-power block to GDS and views and held each to its release's hashes. Every level's testbench is 4.1's, with the reset cases of run 34. The run took 104.9 minutes and ended with exit 0:

::

   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfb_1536: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfb_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfb_lp: 30 passed; not applicable: frozen, antenna, levels, faults

Every hash of runs/release_1_3.sha256, release_2_0.sha256, release_3_0.sha256 and release_4_0.sha256 matched, and each check-rebuilt-bad failed on its changed hash. The views of all four levels equal the committed ones, and the record check holds every level's figures within 2% of runs/signoff.csv, so the layouts and their figures are those of run 33.

Own checks
----------

Every own check of run 33 passed again, with the one listed miss of 1.3 (``spare_reach_used: 1027 cells out of reach, listed in tb/pending at 1027``). The checks of this release:

::

   bench_patch PASS
   bench_patch failed on its bad input, as expected        (a changed line of core_reset; a line added inside reg_reset)
   other_taps: 5/registers 6/coefficients 6/output_format fail, as listed in tb/pending
   other_taps failed on its bad input, as expected
   withdrawn_access: 4 mutants caught
   output_resets: 7 mutants caught
   events_resets: 5 mutants caught
   hand_mutants PASS
   hand_mutants failed on its bad inputs, as expected

other_taps is the new listed miss: the three runs fail by the testbench's own race on tf_valid, not by the RTL (run 34).

Testbench, coverage and mutants
-------------------------------

========================  ===============  ===============  ===============  ===============
Item                      sfb              sfb_1536         sfb_compact      sfb_lp
========================  ===============  ===============  ===============  ===============
bench runs (RTL)          12 of 12         12 of 12         12 of 12         12 of 12
gatesim, synth and final  24 of 24         24 of 24         24 of 24         24 of 24
coverage, lines           571 of 571       571 of 571       571 of 571       568 of 568
coverage, branches        245 of 245       245 of 245       245 of 245       239 of 239
mutants, all              29 of 30         29 of 30         29 of 30         30 of 30
mutants, control          16 of 20         16 of 20         16 of 20         17 of 20
control survivors         90, 93, 100,     90, 93, 100,     90, 93, 100,     93, 102, 104
                          102              102              102
========================  ===============  ===============  ===============  ===============

At run 33 the coverage of sfb, sfb_1536 and sfb_lp lacked the withdrawn branch (99.6% of lines and branches); now every line and branch is reached. The survivors are those of run 34, judged in doc/signoff.rst. Mutant 29, set aside by the command's rule in run 34's draw of make ci, survived again here, at sfb and sfb_compact as at the grade: equivalent at the ports, as before.

Times
-----

Wall time of each run in Verilator, as the sign-off's bench and gatesim checks measured it (RTL; final netlist from the first random start). The machine ran this build alone for most of it; run 33 ran beside a CI run, so small differences are noise. The new programs add to register_reset (withdrawn_access), output_format (output_resets) and registers (events_resets).

====================  ===============  ===============  ===============  ===============
Run (RTL / netlist)   sfb              sfb_1536         sfb_compact      sfb_lp
====================  ===============  ===============  ===============  ===============
register_reset        0.42 / 22.9 s    0.52 / 21.8 s    0.77 / 27.2 s    0.98 / 27.4 s
output_format         0.27 / 17.9 s    0.54 / 12.2 s    0.67 / 17.7 s    0.33 / 18.1 s
registers             0.92 / 50.6 s    0.97 / 41.3 s    1.69 / 60.9 s    1.75 / 56.4 s
all twelve, run 35    4.8 / 235.1 s    5.8 / 199.2 s    8.4 / 280.5 s    8.4 / 264.0 s
all twelve, run 33    5.6 / 225.0 s    4.6 / 156.2 s    5.8 / 217.3 s    6.0 / 205.0 s
====================  ===============  ===============  ===============  ===============

All twelve runs on RTL stay far inside the bench's 40 s. On the netlists, registers grows most, by 7 to 25 s with events_resets, whose coefficient load is most of its time.

CI
--

``.ci/run`` on a clean clone of f0f06a6, which differs from 268e9b9 only in the simulator that the other-taps and hand-mutant targets call, outside CI, passed in 17.1 minutes beside the start of this build (16.8 at release 4.0). On a clean clone of a2030c1, the head with this record's first version, it passed in 16.4 minutes on a quiet machine, under the 20 minutes aimed at.

Not run
-------

The other taps on netlists, at 0.651 ns and on the low-power RTL; events_resets on the 1.1 RTL; the cases that tb/pending lists as untested.
