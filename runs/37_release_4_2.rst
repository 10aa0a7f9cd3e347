Run 37: release 4.2, signed off from a clean checkout with all four levels
==========================================================================

A clean clone of commit 0751797, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8``. It rebuilt releases 1.0 to 1.3 and the three levels of releases 2.0, 3.0 and 4.0 as in run 35, now with the testbench of 4.2: the race patch on every copy, and start_stops behind output_resets in the output_format run. The run took 109.7 minutes and ended with exit 0:

::

   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfb_1536: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfb_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfb_lp: 30 passed; not applicable: frozen, antenna, levels, faults

Every hash of runs/release_1_3.sha256, release_2_0.sha256, release_3_0.sha256 and release_4_0.sha256 matched, and each check-rebuilt-bad failed on its changed hash. The record check holds every level's figures within 2% of runs/signoff.csv, and no tracked file of the clone changed, so the layouts, views and figures are those of run 33. No RTL, constraint, setting or layout changed in this release.

Own checks
----------

Every own check of run 35 passed again, with the one listed miss of 1.3 (``spare_reach_used: 1027 cells out of reach, listed in tb/pending at 1027``). The other-taps miss of 4.1 is gone. The checks of this release:

::

   bench_patch PASS                                           (four patches: reset cases, start_stops, race 1.3, race 1.1)
   bench_patch failed on its bad input, as expected           (five bad inputs)
   other_taps sfb PASS: every run at T = 5 6, 0.8138 ns
   other_taps sfb_1536 PASS: every run at T = 5 6, 0.651 ns
   other_taps sfb_lp PASS: every run at T = 5 6, 0.8138 ns
   other_taps sfb failed on its bad input at T = 5, as expected
   other_taps sfb_1536 failed on its bad input at T = 6, as expected
   other_taps sfb_lp failed on its bad input at T = 5, as expected
   sfb: BENCH FAIL: tf_ready follows tf_valid within a cycle (core cycle 66215, 53899020)
   sfb_1536: BENCH FAIL: tf_ready follows tf_valid within a cycle (core cycle 72360, 47178730)
   sfb_lp: BENCH FAIL: tf_ready follows tf_valid within a cycle (core cycle 66215, 53899020)
   sfb_11: BENCH FAIL: tf_ready follows tf_valid within a cycle (core cycle 66215, 53899020)
   race_mutant PASS: the mid-cycle check caught tf_ready following tf_valid on the 1.3 and 1.1 copies
   restored: no failure
   race_mutant failed on a bench whose mid-cycle check cannot fail, as expected
   hand_mutants PASS                                          (27 at 813.8 ps: 17 caught, 10 equivalent)
   hand_mutants PASS                                          (GRADE=1536: start_stops_long caught, start_stops_at_bound equivalent)
   hand_mutants failed on its bad inputs, as expected
   PASS  mutants      2 of 2 items passed, 134 s              (make mutants-11)

The four lines of the mid-cycle check are make race-mutant: tf_ready gated by tf_valid, on the 1.3 copy at both clocks, on the low-power RTL and on the 1.1 copy, each stopping first with the check's message. "restored" is its bad input, a testbench that restores tf_valid 1 ps before the compare, on which the same mutant passes the whole workload run.

Testbench, coverage and mutants
-------------------------------

The released programs, coverage and every draw ran again with the fix. Before is run 35 (release 4.1); after is this run.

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

Every figure and every survivor equals run 35's. The seed-5 draw on the 1.1 RTL, now ``make mutants-11``, gave 28 of 30 and 18 of 20 with the survivors 12, 28, 95 and 111, as at release 4.1; it ran once before start_stops joined the bench (this session, on commit 9158979) and once here, with the same verdicts. The draw of make ci ran on commit 0751797 beside another build: there the low-power block's mutant 32 (the sequencer region's idle value, the change of sfb's 29) survived, where this run and run 35 set it aside by the command's rule for a RAM's order of words. doc/signoff.rst gives the reason; no verdict moved with the fix.

The released programs were also run with the race fix alone, before start_stops, in a clean build of commit 6f38697 that was stopped after sfb's sign-off to free the machine: SIGNOFF PASS sfb, with the same figures and survivors.

A stop from the start state by ENABLE
-------------------------------------

start_stops makes twelve stops in each output_format run. In every stop at every level tf_ready fell in cycle F. The aimed STATUS read sampled cycle F+16 in all twelve stops at 651.0 ps and cycle F+17 in all twelve at 813.8 ps, where no register edge can fall in cycles F+14 to F+16 (doc/specification.rst). The reads placed the return to idle in cycles F+5 to F+16 at 651.0 ps and F+9 to F+17 at 813.8 ps (simulator runs of make sim-poppy-output_format at each level). Against the hand mutants:

======================  ===================  ============  ============
Mutant                  Core idle in         813.8 ps      651.0 ps
======================  ===================  ============  ============
start_drain_long        F+17                 passes        caught
start_drain_at_bound    F+16                 passes        passes
======================  ===================  ============  ============

At 813.8 ps start_drain_long is still caught by output_resets, from the idle zero after a register reset in the start state. The looser bound stands in tb/pending (untested:output_start_stop).

Times
-----

Wall time of each run in Verilator, as the sign-off's bench and gatesim checks measured it (RTL; final netlist from the first random start). output_format now holds start_stops (74,156 to 76,795 core cycles at 813.8 ps).

====================  ===============  ===============  ===============  ===============
Run (RTL / netlist)   sfb              sfb_1536         sfb_compact      sfb_lp
====================  ===============  ===============  ===============  ===============
register_reset        0.60 / 25.1 s    0.72 / 23.8 s    1.05 / 24.7 s    0.68 / 19.5 s
output_format         0.51 / 20.5 s    0.65 / 18.3 s    0.81 / 17.6 s    0.48 / 13.5 s
registers             1.15 / 49.0 s    1.83 / 43.7 s    1.72 / 56.3 s    1.30 / 41.0 s
all twelve, run 37    7.0 / 258.7 s    8.6 / 229.8 s    9.6 / 244.3 s    6.7 / 203.9 s
all twelve, run 35    4.8 / 235.1 s    5.8 / 199.2 s    8.4 / 280.5 s    8.4 / 264.0 s
====================  ===============  ===============  ===============  ===============

The longest run on RTL takes 1.83 s of the bench's 40 s. The differences from run 35 are within the spread of a shared machine: on this machine the clean builds ran beside other jobs for part of their time.

CI
--

``.ci/run`` on a clean clone of 0751797 passed in 15.5 minutes on a quiet machine, after this build, under the 20 minutes aimed at (16.4 at release 4.1). An earlier pass on the same commit took 25.4 minutes beside the build of commit 6f38697 named above, which held eight threads throughout. The commits after 0751797 change only records and documents.

Not run
-------

The other taps on netlists, since no netlist exists at T = 5 or 6, and on the compact outline, whose RTL and period are 1.3's. events_resets on the 1.1 RTL. A STATUS read in cycle F+16 at 1.2288 GHz, which the clocks do not allow. The cases that tb/pending lists as untested.
