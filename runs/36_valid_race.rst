Run 36: the testbench's race on tf_valid (release 4.2, in progress)
===================================================================

Commit 3159601. No RTL, constraint, setting or layout changed. Release 4.2 is not
released: this record holds the audit, the fix and the runs made so far.

Audit
-----

The testbench perturbs one signal mid-cycle: tf_valid, inverted for 10 ps after every
falling core_clk edge while ``checking`` and core_rst_n are high, to check that tf_ready does
not follow it. Every read and write of tf_valid in the released testbench and its three
patches (output format, events, reset cases):

.. list-table::
   :header-rows: 1

   * - Place
     - Kind
     - Clock and time in the cycle
     - Can meet the window
   * - core edge block: ``transfer = tf_valid && tf_ready``
     - read
     - rising core_clk, half a cycle (at least 325 ps) from the window
     - no
   * - core edge block: the player's drives (start beats, drive_row)
     - nonblocking writes
     - rising core_clk
     - no
   * - mid-cycle check: ``held = tf_valid``, invert, restore
     - read, writes
     - falling core_clk, the window itself; no other process writes tf_valid there
     - its own
   * - begin_session: ``offered = tf_valid && first_beats > 0``
     - read
     - from the core edge block (rising edge) for a queued session, or from the program
       (start_session) after a register edge, a core tick or a delay, at any time in the
       core cycle
     - yes, from the program

None of the three patches adds a read or write of tf_valid.

Both directions of an inverted read in begin_session, from the code and a trial (copies of
the 4.1 testbench with the read forced, not committed; 1.3 RTL, T = 7, 813.8 ps, Poppy):

* 0 read as 1: the player takes the first beat as already offered and never drives it;
  the run stops with "no first tf_last" after 20,000 core cycles (trial: workload and
  core_reset fail so). This is the failure of release 4.1's listed miss.
* Held 1 read as 0: at the next core edge a transfer of the held beat fails with "beat
  taken that was not offered"; with tf_ready low there, the player drives the first
  beat again. A probe found 15 session starts with a held beat in the twelve runs
  (core_reset 1, register_reset 1, output_format 1, enable_disable 12), each with a gap of 0
  before the first beat, tf_ready at 0 and the held beat's data equal to the first beat's,
  so the ports see no change and the four runs pass with the read forced. The vector that
  the design receives is the one the model expects in both outcomes, so this direction
  cannot let a wrong vector pass; it can fail a correct design, or leave the stimulus as it
  was.

Fix
---

eco/valid_race.patch (1.3 copy, after the reset cases' patch) and eco/valid_race_11.patch
(1.1 copy, after the output format patch, in a list that the 1.3 copy does not use): a flag
``valid_inverted`` that the mid-cycle check raises in the step that inverts tf_valid and lowers
in the step that restores it, and begin_session reads ``tf_valid ^ valid_inverted``, the
driven value. The check keeps its edge, its 10 ps and its message. The locked 1.0 testbench
keeps the race.

scripts/bench_patch.py now holds every task, function, always and initial block and every
declaration of the released testbench to its text. The reset cases' patch is held to added
lines outside released blocks, but the program loop and next_program; the race patches to the
five lines listed in the script, each with its reason. Bad inputs that fail (make
check-bench-patch-bad): the two of 4.1, the race patch with the check's width changed to 1 ps,
a patch that only restores tf_valid before tf_ready is compared, and an added block that flips
tf_valid back inside the window.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - twelve runs, 1.3 RTL, 813.8 ps (make sim-poppy)
     - 12 BENCH PASS
   * - twelve runs, grade RTL, 651.0 ps (make GRADE=1536 sim-poppy)
     - 12 BENCH PASS
   * - twelve runs, low-power RTL, 813.8 ps (make GRADE=lp sim-poppy)
     - 12 BENCH PASS
   * - make other-taps (1.3 RTL, T = 5 and 6, 813.8 ps)
     - other_taps PASS: the three runs of 4.1's miss pass
   * - hand mutant ready_follows_valid (tf_ready gated by tf_valid), workload, 1.3 copy
     - caught: first failure "tf_ready follows tf_valid within a cycle"
   * - the same mutant on the 1.1 RTL and 1.1 copy (by hand, not a make target yet)
     - first failure "tf_ready follows tf_valid within a cycle"
   * - .ci/run on a clean clone of 3159601
     - passed, 16.6 minutes

Not run yet
-----------

Netlist runs, coverage and mutant draws with the fix (make signoff); the seed-5 draw on 1.1
and its make target; other taps per level (sfb_1536 at 651.0 ps, low-power RTL) with their
own folders and bad inputs; a make target for the mid-cycle hand mutant on the 1.1 copy; the
stop from the start state by ENABLE (new program); the review rows; the release run.
