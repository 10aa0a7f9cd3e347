Run 21: review of the built grade, and the checks that came from it
===================================================================

A reviewer with no part in the grade read it as run 19 left it: constraints, settings, floorplan, the sign-off reports, the layout pictures and the run records, with timing sessions of its own on the final layout. Its own ``signoff run --only timing`` gave the figures of run 19 (+38.682 ps setup at SS, +2.415 ps hold at FF). It found no fault against the sign-off, and six weaknesses, which are rows 63 to 68 of doc/design_review.rst. Two of them needed a change in the project, and this run made both on the cached builds of the grade (run 20) and of 1.3 (commits 822ba85 and 567777e).

Worked spare timing case on the grade
-------------------------------------

scripts/spare_timing_case.tcl read the released SDC and took 46.3 ps as sign-off's worst slack, so on the grade it timed at 813.8 ps and stopped ("the timer does not reproduce sign-off's worst setup slack", 201.5 ps found). It now reads the level's SDC and the worst slack that runs/signoff.csv records for the level, and make signoff-1536 runs it after the command. With the other level's SDC it must stop, and it does at both levels.

::

   figure                             A         B         C         D
   spare to load (um)               9.3       8.1       3.3       2.2
   driver output later (ps)        39.6      41.4       8.1       9.3
   spare delay (ps)                56.7      23.0      43.8      12.0
   slack before (ps)               56.4      56.4      38.7      38.7
   slack after (ps)               -40.3     -10.2      -9.5      21.8
   setup at SS                 VIOLATED  VIOLATED  VIOLATED       met

On 1.3 the same script gives its released case unchanged (+10.5, -3.7 and +27.8 ps). The grade's reach case is driven by a full adder's sum output, which the spare's input pin slows by about 40 ps. We did not change the spare plan, because the grade keeps 1.2's. The specification now says that a multiplier bit fix on the grade goes one register later (264.9 ps there), and that a 1.1-style sign-bit XOR at the DAC registers still fits (166.9 ps).

scan_en settle time
-------------------

Sign-off holds scan_en by case analysis in both modes, so its change before a capture was timed nowhere. make scan-enable frees it in the shift mode at SS on sign-off's extraction and times it to every scan enable pin:

::

   scan_enable PASS: scan_en settles at every scan enable pin within 1722.1 ps of the port, 2092.5 ps ahead of the next edge    (grade)
   scan_enable PASS: scan_en settles at every scan enable pin within 1910.3 ps of the port, 1989.2 ps ahead of the next edge    (1.3)
   scan_enable FAIL: scan_en misses a capture one tester period after its change by 407.5 ps                                   (grade, 2.5 ns tester clock)

On 1.3 it read sign-off's extraction of events_patch, whose DEF is byte for byte 1.3's final one. The integration notes now ask the top to change scan_en one tester period before a capture.

Before and after
----------------

===========================  ===========================================  ==========================================
Item                         Before                                       After
===========================  ===========================================  ==========================================
spare timing case, grade     stops: released SDC, 201.5 ps against 46.3   runs: reach case -40.3 ps, rule stated
scan_en to scan enable pins  not timed                                    1.72 ns (grade), 1.91 ns (1.3); +2.09 and
                                                                          +1.99 ns at 5.0 ns
README utilization, grade    50.9% routed (whole core)                    51.8% of the core less the keep-out
tap area of the start        147.8 um2, not named as an estimate          named the floorplan's estimate; 94.5 um2
                                                                          inserted, 50.14%
===========================  ===========================================  ==========================================

Stated and not changed: the hold margin at FF against a wire spread below the kit's one set of extraction rules (row 66), and the global-route hold margin of 4.5 ps, which detailed routing exceeded by up to 5 ps on the grade (worst 9.5 ps lost, four endpoints buffered after detailed routing, none negative; row 67).

A first clean checkout of commit 1e07a12 was started before these checks were added. It rebuilt 1.0 to 1.3 and passed make check-rebuilt (every hash of runs/release_1_3.sha256 equal, and the changed hash failed), and was then stopped, so that the release run (run 22) would carry the new checks.
