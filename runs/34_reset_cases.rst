Run 34: the reset cases of release 4.1 on every level's testbench
=================================================================

Release 4.1 adds the reset cases that tb/pending listed as runnable but unrun. No RTL, constraint, setting or layout changed, so these runs judge the new testbench on the released RTL and netlists: the sign-off's design, bench, coverage and mutants items of each level with ``--only``, its gatesim on each level's synthesized and final netlists from the build of run 33's layouts, the seed-5 draw on the 1.1 RTL, the hand-written mutants and the other taps. All were run on commits 5ed72c8 to 268e9b9, whose testbench equals the release's.

What was added
--------------

eco/reset_cases.patch adds 426 lines to the testbench and changes none: the tasks of the withdrawn access (operation 32) and of the other reset cases (operations 34 to 37), their case items in the program loop, and the lines in next_program that chain the new programs. ``make check-bench-patch`` reads it against the 1.3 testbench:

::

   eco/reset_cases.patch: 5 hunks, 426 lines added to b/tb/sfb_tb.sv, 38 tasks in the bench
   bench_patch PASS

Its two bad inputs, a changed line of core_reset and a line added inside reg_reset, fail it. The case generator gained withdrawn_access (seed 115), output_resets (116) and events_resets (117), and ``make check-cases`` still finds every released folder equal to a fresh generation. The interface gained the rules that the cases needed: the edge E at which the register side takes its reset values (the end of cycle N+2, when reg_ack has been closed through that cycle), a register reset in idle (OUTPUT cleared as by a write of 0 at E), a stop from the start state (tf_ready falls in the cycle F in which the core sees ENABLE low, idle in F+1 to F+16, the idle zero 8192 up to F+2 and 0 from F+18 at the latest), and an access acknowledged in cycle N or N+1 of a register reset, which still completes.

Results on the released RTL and netlists
----------------------------------------

Every run of every level passes. The new programs run behind the released ones, which pass first:

::

   program register_reset passed in core cycle 75418, withdrawn_access follows
   withdrawn write of coefficient 656 (SRAM 0, word 44, field 2): no reg_ack, read back new; first read after the reset, of coefficient 668, transferred in register cycle M+7
   program output_format passed in core cycle 70516, output_resets follows
   register reset in the start state: tf_ready fell in cycle 72358, 3 after E
   program events passed in core cycle 150731, events_resets follows

==============================  ===========  ===========  ===========  ===========
Item (signoff --only)           sfb          sfb_1536     sfb_compact  sfb_lp
==============================  ===========  ===========  ===========  ===========
lock, design, bench             pass         pass         pass         pass
coverage, lines                 571 of 571   571 of 571   (sfb's)      568 of 568
coverage, branches              245 of 245   245 of 245   (sfb's)      239 of 239
mutants, all                    30 of 30     29 of 30     (sfb's)      30 of 30
mutants, control                16 of 20     16 of 20     (sfb's)      17 of 20
gatesim, synth and final        24 of 24     24 of 24     24 of 24     24 of 24
==============================  ===========  ===========  ===========  ===========

Before the new programs, coverage lacked one branch and two lines at sfb, sfb_1536 and sfb_lp, the core's branch for a withdrawn access (``if (coefficient_done && withdrawn)`` in sfb_core_access.sv, 99.6%). withdrawn_access takes it twelve times in each run at both clocks: at 1.2288 GHz the core sees the withdrawal two to four core edges before the store is done, and at 1.536 GHz one or two edges before, or at the very edge of a read's done when the first core edge after the request lies within 0.144 of a period of the register edge (read 988 in the chained run). Every dropped write read back its new value, which the interface allows, and every first access after a reset was transferred in register cycle M+7 or M+8, against the bound of 16 cycles from M+2.

output_resets made eight register resets in idle, seven of them with OFFSET_BINARY at 1 (0 on dac_data in c5 each time, bound c6), five OUTPUT writes taken and one refused during core resets (the new zero from exactly M+6), and six register resets in the start state (tf_ready fell at c3 after E, and 0 left at F+17, bound F+18). events_resets left EVENTS reads outstanding across ten core resets, refused when started up to 7 cycles before the reset and served from 8, and across ten register resets, dropped when raised 0 to 2 cycles before it and served at 3 and 4. A register reset with every flag set kept the flags and counts.

Mutants before and after
------------------------

Each draw ran again with the new testbench. Every mutant kept its verdict; the run that caught it first changed, because the new programs move where the runs stop.

==========================  =========================  ==============================  =================================
Draw                        Before                     After                           Survivors after
==========================  =========================  ==============================  =================================
make ci (sfb)               29 of 30, 16 of 20         30 of 30, 16 of 20              90, 93, 100, 102 (29 set aside)
sfb_1536                    29 of 30, 16 of 20         29 of 30, 16 of 20              29; 90, 93, 100, 102
sfb_lp                      30 of 30, 17 of 20 (r31)   30 of 30, 17 of 20              93, 102, 104
1.1, seed 5                 28 of 30, 18 of 20         28 of 30, 18 of 20              12, 28; 95, 111
==========================  =========================  ==============================  =================================

In the draw of make ci the command set mutant 29 (the region's idle value, equivalent at the ports, doc/signoff.rst) aside by its rule for a RAM's order of words and drew 31, which test=late_vector caught; in the grade's draw from the same sources it stayed a survivor. The 1.1 draw used signoff/sfb_11_bench.toml, which adds withdrawn_access and output_resets as an extra bench; its seed-5 survivor 95 changes the whole withdrawn term, state included (the mutated condition drives the state's mux as well as the acknowledge's in the command's mutated netlist), and behaves as the hand mutant withdrawn_done_inverted. Each control survivor is judged again in doc/signoff.rst. None is killed: the withdrawn flag's survivors stay equivalent at the ports because a stray acknowledge of a dropped access has passed the synchronizer before the register side leaves its shortest reset.

``make hand-mutants`` runs 25 mutants written by hand, each against its program alone in Poppy:

=================  =======  ===========  =============================================================
Program            Caught   Equivalent   Caught by no released program
=================  =======  ===========  =============================================================
withdrawn_access   4        7            the held flag stuck at 1, the branch back to EXECUTE or to
                                         WAIT_COEFFICIENT, the acknowledge alone raised
output_resets      7        1            an OUTPUT write refused during a core reset, a drain two
                                         cycles longer after a stop from the start state
events_resets      5        1            the held response cleared by the core reset
=================  =======  ===========  =============================================================

The equivalent ones are listed with their reasons, and a drain one cycle longer is equivalent because the core is then idle in F+16, the last cycle that the interface allows. The acknowledge-only form of mutant 95 (withdrawn_acknowledge_raised) leaves the acknowledge up, and the register side then waits for it and never takes the first access after the reset.

Other taps
----------

``make other-taps`` runs the twelve runs of the 1.3 RTL at T = 5 and 6, with a copy of the testbench whose dut sets TAPS. At T = 5 eleven pass and registers fails in events_resets; at T = 6 coefficients and output_format fail in their released programs:

::

   T=taps5 registers: BENCH FAIL: no first tf_last (core cycle 198436, 161526497)
   T=taps6 coefficients: BENCH FAIL: no first tf_last (core cycle 127821, 104045887)
   T=taps6 output_format: BENCH FAIL: no first tf_last (core cycle 80540, 65559153)

In each, a session's start waits 20,000 cycles for a first tf_last while tf_ready is 1 and the testbench offers no beat. The testbench inverts tf_valid for 10 ps after every falling core_clk edge, to check that tf_ready does not follow it within the cycle, and begin_session reads tf_valid to learn whether the last session left a beat held. These starts fall inside that window (at T = 6, 8 and 5 ps after the edge) and read the inverted value. A trial copy of the testbench that corrects the read passed all three runs, and all twelve at T = 7; it is not committed, because the fix adds a line to begin_session, which the reset cases' patch leaves as released. The RTL is not at fault at T = 5 or 6. The miss stands in tb/pending as other_taps, and make signoff goes on only while exactly the listed runs fail. A trial also showed enable_disable_1536 failing the same way at T = 5 and 0.651 ns, which no check runs.

What was not run
----------------

The other taps were run on the RTL alone at 1.2288 GHz, not on netlists, at 0.651 ns or on the low-power RTL. events_resets does not run on the 1.1 RTL, which has no EVENTS register. The EVENTS reads across resets are made with the core idle, and a read at 0x01E dropped before the core took it is accepted but never occurs. No case holds a refusal "at once" to a cycle, since the interface gives none. A core reset shorter than the register side can see, which could make the core take a pending coefficient request again after its reset, was reasoned about but not simulated. The times of the runs are those of run 35.
