Sign-off
========

The block is signed off by the ``signoff`` command, configured in signoff/sfb.toml, which includes the specification's limits in signoff/sfb.limits.toml. Only a whole run that ends in SIGNOFF PASS, together with the passing own checks below, signs the block off. Items that still fail stand in tb/pending with their figures, the command's own items under NAME:CHECK keys and the own checks' under their own names.

``make signoff`` rebuilds release 1.0 from its frozen RTL and flow through its ECO stage, applies the 1.1 netlist patch and its repair, proves the patch, adds the 1.2 spare cells and their repair, applies the 1.3 netlist patch to the spares, proves it before routing (``make events-proof``), routes it in metal alone and judges it for repair, builds the GDS and the hand-off views of the final block, runs the floorplan check and the own checks on it, and then the whole sign-off. Each stage that repairs a frozen layout judges the block before it on the command's own extraction, made by ``signoff run --only parasitics`` on that DEF (``-D routed=route_detail`` for the 1.0 ECO stage, ``eco_patch`` for the 1.1 repair, ``spares`` for the 1.2 repair and ``events_patch`` for the 1.3 findings), so that a hold or setup miss that only sign-off's wires show is mended there. The integration check of the views runs with the own checks, ahead of the command.

The configuration is that of release 1.3. It names the 1.3 design description (eco/design13.json, the RTL and testbench with both patches of eco/ applied), a synthesis of the 1.3 RTL as the netlist that equiv compares with, and the final DEF after the metal-only repair. Its [frozen] table holds the block to release 1.2's final DEF in base_layers (every cell, fill and tap cell with its master and place), placement, clock tree, pins, pin order, outline and ports, with no exception: the three spare flops that became the event flags stay on the clock leaf that they had in 1.2, which is their anchor's. The crossings are those of 1.2, because EVENTS reads use the existing response crossing.

The patched database is proved before routing by the command's own equiv and rtl checks (``make events-proof``, ``signoff run --only equiv,rtl -D routed=events_patch_logic``), because the equivalence tool relates no registers on the routed 1.2 netlist. Both prove 8,648 registers' next states and 8,647 registers' clocks, three more of each than on 1.2's layout, so the flags' function and clock are covered (runs/16).

Release 1.2's configuration held the spares to 1.1's final DEF with the spare flops and clock gates as the only exceptions, and its one-cluster trial is recorded in runs/14.

The configuration adds what follows the implementation: the SRAM macro with its simulation model, the functional and scan-shift modes with their SDC, the scan-port budgets of the shift mode, the scan ports as inserted by the layout, the lockup latches, the unread write-data bits, every clock-domain crossing with its scheme, the power workload, the released LEF and Liberty views that the rebuilt check compares with the ones just built, and a goal that holds the static IR drop to the block's share of 2% (derived in the specification, Vt and power).

The 1.536 GHz grade is signed off as its own level, ``sfb_1536``, by signoff/sfb_1536.toml with the locked limits of signoff/sfb_1536.limits.toml (651.0 ps, 6.25 mW per SRAM). It names the grade's design description (design_1536.json, the 1.3 sources at 0.651 ns with enable_disable_1536 in the run list), the grade's own synthesis for equiv, its final DEF after the spare repair, and the grade's SDC in both modes. Everything else is as in sfb.toml, without [frozen], because the grade is a new layout. Its [[rebuilt]] entries compare the grade's views in views/sfb_1536/ with those just built. ``make signoff-1536`` builds the grade's final layout, GDS and views, runs the own checks below on it (the spare mapping reads 1.1's patch from 1.2's final layout, which it makes first if needed), then the whole sign-off and power by class, and lists every check that fails. The compact outline of release 3.0 is signed off in the same way as the level ``sfb_compact``, by signoff/sfb_compact.toml with the locked limits of signoff/sfb_compact.limits.toml (sfb's limits with the die area and IR goals). It names design_compact.json (the 1.3 sources at 0.8138 ns with the released run list), its own synthesis, its final DEF, its views under [[rebuilt]] and its SDC, which reads 1.3's. ``make signoff-compact`` runs the same own checks with the compact outline's floorplan rules and the abstract check by edges and order. The low-power block of release 4.0 is the level ``sfb_lp``, by signoff/sfb_lp.toml with the locked limits of signoff/sfb_lp.limits.toml (sfb's limits with the power window and corner and the power, die area and IR goals). It names design_lp.json (its own RTL, rtl_lp/, with the released testbench and run list), its own synthesis, its final DEF, its views under [[rebuilt]] and its SDC, which reads 1.3's; the power window is the locked one alone. ``make signoff-lp`` runs the grade's own checks with the low-power block's crowded floorplan fault, and after the command the SRAM clock lead, power by unit and the activity of the register groups and SRAMs. make signoff-lp also holds the level's netlist, final DEF and GDS to the release build's hashes in runs/release_4_0.sha256. Its baseline, the 1.3 sources through the same flow, has signoff/sfb_lp_baseline.toml, which is used only with ``--only`` for its power and timing figures. ``make signoff`` runs the grade's, the compact outline's and then the low-power block's after 1.3's sign-off, and begins with ``make check-rebuilt``, which holds the rebuilt netlist and DEFs of 1.0 to 1.3 to the release build's sha256 in runs/release_1_3.sha256. The grade's ECO stage and spare repair judge it on sign-off's own extraction with the grade's configuration, as for 1.0 and 1.2.

Own checks
----------

These cover the targets that the command does not measure. Each prints one PASS or FAIL line with its figure, exits non-zero on a failure or on an input it cannot read, and is seen to fail on its bad input in tests/cases.

==================================  ==============================================================  =======================================
Check                               What it does                                                    Target
==================================  ==============================================================  =======================================
``make check-floorplan``            reads the placed or routed DEF: utilization, outline,           scripts/check_floorplan.tcl
                                    keep-out, pin sides, SRAM orientation and channels, scan
                                    chains and scan_en tree, routing layers, SLVT share
``make operand-distance``           bank to data operand register distance of every read port       scripts/operand_distance.tcl
                                    (15 um from the bank, 50 um from any bank flop)
``make scan-chains``                traces every chain from scan_in to scan_out in the netlist:     scripts/scan_chains.py
                                    16 chains within 2%, every scan flop on exactly one chain
                                    but the spare flops (``make scan-chains-spare-bad``)
``make scan-shift``                 flushes 0011 and a walking one through all 16 chains of the     tb/scan_shift_tb.sv
                                    stitched netlist at 200 MHz, with length and polarity
``make reset-x``                    four-state simulation from X of the RTL and of a netlist:       tb/reset_x_tb.sv
                                    tf_ready, reg_ack, reg_rdata and dac_data known after reset,
                                    dac_data zero
``make latency``                    coefficient SRAM address to dac_data, in every lane: exactly    tb/latency_tb.sv
                                    8 cycles, at most 10
``make vt-share``                   SLVT share of a netlist's cells, at most 35%                    scripts/vt_share.py
``make read-ports``                 for each of the 4T read ports, setup slack at SS and the        scripts/read_ports.tcl
                                    longest path from a bank flop to the operand register
                                    (routed length on a routed DEF), at most 50 um
``make eqcheck-eco``                proves the 1.1 netlist patch, applied to the stitched 1.0       tools/flow.mk, eco/output_format.tcl
                                    netlist, equal to the 1.1 RTL; fails on a patch that leaves
                                    lane 2's sign bit (``make eqcheck-eco-bad``)
``make power-classes``              the sign-off power by class (SRAMs with their Liberty and       scripts/power_classes.py
                                    their stated power apart, registers, clock tree, data and
                                    hold buffers, combinational cells), which must add up to the
                                    command's own figures
``make spare-reach``                reads the final DEF: every spare cluster holds its kind's mix,  scripts/spare_reach.py
                                    every spare input is on its own cluster's tie nets and every
                                    output open, every logic cell lies within 20 um of a full
                                    cluster, every lane cell within 10 um of a datapath cluster
                                    and every control register within 20 um of a control cluster
                                    (``make spare-reach-bad``: clusters left out, an input on a
                                    live net, a kind taken out)
``make spare-mapping``              maps 1.1's netlist patch onto the spares cell by cell, each     scripts/spare_mapping.py
                                    within reach of the point it serves, a flop only on its own
                                    clock; fails without the second NOR4 of each control cluster
                                    (every NOR4 on a grade) and without the core_clk spare flops
                                    (``spare-mapping-bad``). On a grade the patch is read from
                                    1.2's final layout and its points are found in the grade's
                                    by the signals on its nets, moved off any SRAM
``make check-rebuilt``              the netlist and DEFs of 1.0 to 1.3 against the release          runs/release_1_3.sha256,
                                    build's sha256, and with GRADE=1536 or GRADE=compact the        runs/release_2_0.sha256,
                                    netlist, final DEF and GDS against releases 2.0 and 3.0;        runs/release_3_0.sha256
                                    fails on one hash changed (``check-rebuilt-bad``)
``make GRADE=1536 check-abstract``  the grade's abstract against 1.3's, line for line outside       scripts/compare_abstract.py
                                    the obstructions: outline, pins, rectangles and order
                                    (``check-abstract-bad``: a moved pin, a renamed pin, no OBS);
                                    with GRADE=compact each pin's edge, layer and order alone
                                    (bad inputs: two pins swapped, a pin on another edge, a
                                    renamed pin)
``make spare-reach-used``           1.3's final DEF with the list of spares that the change used:   scripts/spare_reach.py
                                    a listed spare must be rewired, every other spare tied as in
                                    1.2, and every logic cell must keep a spare of each kind of a
                                    mix within its reach (``spare-reach-used-bad``: a rewired
                                    spare left off the list, a tied spare listed, a cell that is
                                    no spare, a kind taken out everywhere). Listed as open in
                                    tb/pending (1,027 cells out of reach after 1.3)
``make spare-mapping-used``         maps 1.1's patch onto the spares left after 1.3; fails          scripts/spare_mapping.py
                                    without the register port cluster's NOR4s and on a wrong list
                                    (``spare-mapping-used-bad``)
``make spare-reserve``,             the spares left in each cluster and the table of the spares     scripts/spare_reserve.py,
``make used-spares``                used, with the point each serves, written into doc/; each       scripts/used_spares.py
                                    fails on a wrong list (``spare-reserve-bad``,
                                    ``used-spares-bad``)
``make events-patch`` steps         the touched nets routed with every other net held, then the     scripts/splice_nets.py,
                                    wiring of every net compared with 1.2's final DEF: a changed    scripts/wiring_changes.py
                                    net that the patch did not list, a moved or resized cell, or a
                                    line it cannot read stops the step (``wiring-changes-bad``)
``make scan-enable``                times scan_en from its port to every scan enable pin in the     scripts/scan_enable.tcl
                                    shift mode at SS on sign-off's extraction, with its case
                                    analysis freed: it must settle within one tester period
                                    (``scan-enable-bad``: a 2.5 ns tester clock)
``make spare-timing-case``          the worked case of a bit fix through a datapath spare, at SS    scripts/spare_timing_case.tcl
                                    on sign-off's extraction; a report, which stops unless the
                                    timer first gives the level's recorded worst slack
                                    (``spare-timing-case-bad``: the other level's constraints)
``make check-integration``          reads the released LEF and the Liberty of each corner into a    scripts/check_integration.tcl
                                    top of two instances: pin edges and layers, M7 supply straps,
                                    keep-out free below M5, and every port's setup, hold and
                                    clock-to-output against the routed block within 2% or 2 ps
``make GRADE=lp sram-clock-lead``   the lead of each SRAM clock pin over core_clk's mean arrival     scripts/sram_clock_lead.tcl
                                    at FF on sign-off's extraction, 26 to 39 ps
                                    (``sram-clock-lead-bad``: 20 ps more on DL0's clock wire)
``make GRADE=lp power-units``       power by unit from sign-off's instance table, a cell without     scripts/power_units.py
                                    its unit's name given the unit its outputs reach
                                    (``power-units-bad``: an instance not in the netlist)
``make GRADE=lp activity-groups``   each SRAM's clock edges, chip-enable and write cycles, and       scripts/activity_groups.py
                                    each register group's clock edges and data changes, from
                                    sign-off's activity (``activity-groups-bad``: an unread line)
``make GRADE=lp eqcheck-lp13``      each unit that the low-power RTL changed, proved equal to        tools/equivalence.mk
                                    1.3's register by register, the top's and unchanged files
                                    compared, the lanes' files listed as left to the bench
                                    (``eqcheck-lp13-bad``)
``make check-bench-patch``          the testbench patches against the released text: the reset      scripts/bench_patch.py
                                    cases' patch to added lines, none inside a released task but
                                    the program loop; the race patches of the 1.3 and 1.1 copies
                                    to the lines listed with reasons in the check, every block and
                                    declaration held (``check-bench-patch-bad``: a changed line of
                                    core_reset, a line added inside reg_reset, a changed width, a
                                    restore of tf_valid, an added block that drives tf_valid)
``make other-taps``                 the twelve runs of a level's RTL at T = 5 and 6, with a copy    tools/simulation.mk
                                    of the testbench that sets the parameter, in
                                    build/other_taps/LEVEL: sfb (1.3 RTL, 813.8 ps),
                                    ``GRADE=1536`` (651.0 ps, the grade's run list) and
                                    ``GRADE=lp`` (rtl_lp). A failing run is named LEVEL/T/run and
                                    may stand only as listed under other_taps_LEVEL in tb/pending
                                    (``other-taps-bad``: each level's own damage to its own RTL,
                                    tests/cases/other_taps)
``make race-mutant``                tf_ready gated by tf_valid (hand mutant ready_follows_valid)    tools/simulation.mk
                                    on the 1.3 copy at 813.8 and 651.0 ps and on rtl_lp, and on
                                    the 1.1 copy: the workload run's first failure must be the
                                    mid-cycle check's message (``race-mutant-bad``: a bench whose
                                    check restores tf_valid 1 ps before the compare)
``make mutants-11``                 the seed-5 draw of mutants on the 1.1 RTL with the 1.1          signoff/sfb_11_bench.toml
                                    testbench and the 1.3 copy's programs that apply to 1.1, by
                                    the sign-off command; its mutants item must pass
``make hand-mutants``               each hand-written mutant of tests/cases/hand_mutants against    tools/simulation.mk,
                                    the program listed for it, run alone: caught or equivalent as   tests/cases/hand_mutants/list.txt
                                    listed; with ``GRADE=1536`` those of hand_mutants_1536 at
                                    651.0 ps (``hand-mutants-bad``: a script that changes nothing,
                                    a caught mutant listed as equivalent)
==================================  ==============================================================  =======================================

The scan shift check runs with both clocks in phase and no delays, so lockup-latch timing is left to the shift mode's timing check. The latency check runs on the RTL and carries over to the netlists through the equivalence check. The read-port report uses OpenROAD's extraction, not the sign-off's.

Flat timing across a hierarchy does not apply: the block is one level, hardened flat, so its own timing run is already flat.

Mutant survivors
----------------

The mutant run on the 1.3 RTL (the draw of ``make ci``, the same in runs 16 and 17) caught 29 of 30 mutants over all modules and 16 of 20 in control logic, against bars of 85% and 70%. One drawn mutant lay in the new logic, lane 3 left out of SATURATED (12), and test=registers caught it in its events program. In run 16, whose bench still had the events cases in a run of their own that the sign-off could not take, it survived. The events program was also probed with 23 mutants of the new logic written by hand (each flag's set term, the any-lane OR, the clear's decode and its keeping of an event, the core reset, the read select, the counter decode for 0x016, 0x017, 0x01E and 0x01F, writes, and REVISION's value and address), and test=registers caught 22. The one left selects the flags at index 7 as well as at 6, which no port can show, because the register port never sends index 7 to the core.

The new survivor of the draw, the idle value of the sequencer's region inverted in bit 1 (29), is equivalent at the ports. The region is used only as an offset, modulo 4, into the delay-line SRAM addresses, for writes and reads alike, and idle reloads it, so the mutant only swaps the halves of each delay-line SRAM: every word is read from where it was written. Applied by hand and compared with the clean RTL in all twelve runs in Verilator, tf_ready, dac_data, reg_ack and reg_rdata were identical in every cycle, and every delay-line access differed in address bit 5 alone. The four control survivors are those of the 1.1 draw, below. The grade's sign-off draws from the same sources and gives the same 51 drawn mutants with the same verdicts (runs/19, compared with the draw of ``make ci`` on sfb), so these survivors are the grade's as well. The compact outline's sign-off draws from the same sources at 1.3's period, and its mutants check lists the same survivors as sfb's, 29 and the four control survivors (run 27).

The low-power block's sign-off draws from its own RTL (rtl_lp/). In run 30 it caught 30 of 30 over all modules and 17 of 20 in control logic. Of the drawn mutants, 25 of the first draw and 13 of the control draw lay in the changed files (the lanes, the gated registers, the sequencer and the counters), and 33 were caught. Two in the lane adder (16, 19) the command judged equivalent. Two it set aside by its rule for a RAM's idle pins, among them DL0's registered chip enable stuck at 1 (13): with the SRAM's clock gate opened by that enable, the mutant opens the gate in every cycle, which changes power and nothing at the ports, and the activity of the SRAMs (make GRADE=lp activity-groups), where each gate's clock edges must equal its chip-enable cycles, is the check that shows it. The three control survivors are in sfb_core_access.sv, which is 1.3's: 93 and 102, listed below, and 104, the register of the same withdrawn-request flag stuck at 0, for the same reason.

The last mutant run (on the 1.1 RTL) caught 30 of 30 mutants over all modules and 16 of 20 in control logic, against bars of 26 and 14. One drawn mutant lay in the new output-format logic (the ENABLE term of the OUTPUT write, 95) and was caught; the new run test=output_format was also probed with 19 mutants of that logic written by hand (each refusal term, the read-back bit, both resets, the copy's load condition, the synchronizer and the XOR), and caught all of them. Four control mutants survive, and each was probed with tests written for it; none changes what the ports show under the interface's rules:

- rtl/sfb_core_access.sv, the condition that takes the request's fields, inverted (93): the fields are taken again in later cycles, but the register side holds them for as long as the core uses them, and a register reset is too long to change them before the core has finished.
- rtl/sfb_core_access.sv, the withdrawn-request flag stuck at 0 (100, 102): a coefficient access outlasts a counter read by one or two register cycles only, so the core always finishes a dropped access while the register side is still in reset, and the stray acknowledge is never seen. The flag guards against a slower store.
- rtl/sfb_coefficient_store.sv, the read-data load stuck on (90): the result register then reloads in every cycle without a write, which differs only if the coefficient SRAM output changes between a read and its response, and no port access can make it do so.

These stay listed here as a known weakness of the bench rather than hidden by a change to the design.

A second draw (``signoff run --only mutants --seed 5``, on the 1.1 RTL) also passed its bars (28 of 30 and 18 of 20) and caught its one mutant in the output-format logic (the core reset of the OUTPUT synchronizer, by test=output_format), but left four survivors in 1.0 logic that the first draw did not pick. We applied each by hand to a copy of the RTL and compared tf_ready, dac_data, reg_ack and reg_rdata cycle by cycle with the clean RTL in all twelve runs in Verilator, and found no difference. None of them changes what the ports show under the interface's rules:

- rtl/sfb_clock_gate.sv, the clock inverted at the clock gate of bank 3's slot entry 1 (12): the slot then loads at the falling edge in the middle of its write cycle instead of at the edge that ends it. The slot select follows the low bit of the hop phase, which alternates in every live cycle, so a slot is read at the end of the cycle after its write and is written next only in the cycle after that read. Only with scan_en high, which opens every gate, does a read meet the early load, and scan_en is low in functional use.
- rtl/sfb_coefficient_store.sv, the DECODE condition of the SRAM select inverted (28): the select then reloads in every state except DECODE. It is always bit 1 of the index, whichever tap the divide step found, because 240 is a multiple of 16, so it differs only in the DECODE cycle itself, where neither the SRAM pins nor the read-modify-write use it.
- rtl/sfb_core_access.sv, coefficient_done inverted in the withdrawn-access term (95): the term drives the state, the acknowledge and the refusal flag together, so the core returns to waiting for a request as soon as it sees the request withdrawn rather than when the store is done, and the store still finishes the access. Only a register reset withdraws a request, and the register side cannot raise the next one for at least five register cycles, while the store finishes within seven core cycles.
- rtl/sfb_core_access.sv, coefficient_done inverted as the condition of the refused response (111): the refusal flag is then cleared in every cycle of the wait for the store instead of when it is done. The store takes at least six cycles, so the flag is already clear when the acknowledge rises, and the register side reads it only with the acknowledge, which a withdrawn access never raises.

Up to release 4.0 no run withdrew a coefficient access, so the core's branch for a request withdrawn by a register reset was never taken. A case that takes it was tried for release 1.1 against an acknowledge-only form of mutant 95, which it caught, but it did not join that bench. Release 4.1 added it as the program withdrawn_access (below).

Release 4.1
~~~~~~~~~~~

With the reset cases of release 4.1 in the testbench, every draw ran again (runs/34): the draw of ``make ci`` on sfb, the grade's and the low-power block's, and the seed-5 draw on the 1.1 RTL, for which signoff/sfb_11_bench.toml runs the twelve runs of 1.1 and, as an extra bench, the new programs that apply to 1.1 (withdrawn_access and output_resets) alone. Every mutant kept its verdict; only the run that caught it first changed. In the draw of make ci the command set 29 aside by its rule for a RAM's order of words and drew 31 in its place, which test=late_vector caught. In the grade's draw, from the same sources, and in every draw of the release run (runs/35), 29 stayed a survivor, since that analysis does not always finish. The new programs take the withdrawn branch at 813.8 and 651.0 ps, so the sign-off's coverage of sfb, sfb_1536 and sfb_lp is now 100% of lines and branches. The control survivors, each judged again:

===============================  ========  ============================================================================
Draw                             Number    Mutant and verdict
===============================  ========  ============================================================================
make ci (sfb), sfb_1536          90        read-data load of the coefficient store stuck on: equivalent at the ports,
                                           as above
make ci (sfb), sfb_1536, sfb_lp  93        the condition that takes the request's fields inverted: equivalent at the
                                           ports, as above. withdrawn_access does not change this, because the register
                                           side holds its fields in reset until long after the store is done
make ci (sfb), sfb_1536          100, 102  the withdrawn flag and its register stuck at 0 (sfb_lp: 102 and 104):
                                           equivalent at the ports. The dropped access is then acknowledged for one
                                           core cycle, at the tenth core edge after the request is sampled for a read
                                           and at the eleventh for a write. At 1.2288 GHz a register edge samples a
                                           read's acknowledge and the register side sees it two edges later, at N+5
                                           with reg_rst_n first sampled low at N, which is the last edge of the
                                           shortest register reset. A write's acknowledge, and every one at 1.536 GHz,
                                           falls between two register edges. The register side never has to wait for
                                           it. Hand mutants of the flag and of its register stuck at 0, and of the
                                           branch left out, pass withdrawn_access
sfb_lp                           102, 104  as 100 and 102 above
1.1, seed 5                      95        coefficient_done inverted in the withdrawn term, which drives the state, the
                                           acknowledge and the refusal flag together: equivalent at the ports, as
                                           above. The hand mutant withdrawn_done_inverted makes the same change and
                                           passes; withdrawn_acknowledge_raised, the acknowledge-only form, is caught
1.1, seed 5                      111       coefficient_done inverted as the refusal flag's condition: equivalent, as
                                           above
===============================  ========  ============================================================================

The rule that the register side takes no new access before the old acknowledge falls therefore cannot fail at the ports, and stays listed in tb/pending. Of the 25 hand mutants of the reset cases (``make hand-mutants``), 16 are caught: 4 of the withdrawn branch by withdrawn_access (the held flag stuck at 1, the branch sending the core back to EXECUTE or to WAIT_COEFFICIENT, and the acknowledge alone raised), 7 by output_resets and 5 by events_resets. Three of them, an OUTPUT write refused during a core reset, a longer drain after a stop from the start state and a response cleared by the core reset, pass every released program. The other 9 are listed as equivalent with their reasons in tests/cases/hand_mutants/list.txt, and each must still pass its program.

Release 4.2
~~~~~~~~~~~

With the race fix on every testbench copy and start_stops behind output_resets, every draw ran again (runs/37): the draws of sfb, sfb_1536, sfb_compact and sfb_lp in the release run, and the seed-5 draw on the 1.1 RTL (``make mutants-11``), whose extra bench now runs start_stops after output_resets. Every mutant kept its verdict, and the survivors are those of the table above. One verdict moved in a run outside the release. In the draw of make ci on commit 0751797, which ran beside another build, the low-power block's mutant 32 survived, where the release runs of 4.1 and 4.2 set it aside by the command's rule for a RAM's order of words. It inverts bit 1 of the sequencer region's idle value, the change of sfb's 29, and is equivalent at the ports for the same reason. Its control twin, 90, was set aside in the same draw, so the rule's analysis, not the testbench, decides whether it is counted, as seen for 29 at release 4.1.

Of the 27 hand mutants at 813.8 ps, 17 are caught and 10 equivalent. The new ones are ready_follows_valid, caught by the mid-cycle check, and start_stops_at_bound, a core idle in F+16 that start_stops must pass. The grade's list holds the two drains of a stop from the start state against start_stops at 651.0 ps: idle in F+17 is caught and idle in F+16 passes. At 813.8 ps start_stops cannot tell F+17 from F+16, since no register edge falls in cycles F+14 to F+16 there, and the F+17 drain is caught by output_resets instead.
