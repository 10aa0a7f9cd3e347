Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked concrete cases through it by hand and reported only faults they could show. A second reading of the plan added five cases on the input windows, resets and register access, and the specification that came out of both was reviewed again in the same way. The clock and scan changes made at closure were reviewed next, then each later change before its work began, the built 1.536 GHz grade, the definition and the built layout of the compact outline and of the low-power block, the reset cases of the testbench, and its race fix with the taps range at every level. Every fault below is fixed in the specification or stated there with its reason, and each has the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The hop counter ran from enable. A vector whose first beat came after about cycle 20 of the hop could not be written before its first read, so every vector underran for two thirds of start phases, and the delay changed with each enable.
     - high
     - The block pulls one vector per hop and hop 0 starts a fixed 29 cycles after the first tf_last, so the hop phase follows the source and the delay is constant.
     - test=start_offsets, test=late_vector
   * - 2
     - A vector sent back to back after a complete filling vector overwrote words 0 to 13 of it before the hop boundary, with no count.
     - medium
     - tf_ready is low from tf_last until the next window opens.
     - test=workload
   * - 3
     - The register side could not see a core reset, so a coefficient access during core reset hung or repeated.
     - medium
     - The core reset crosses into reg_clk; core accesses are refused or aborted while it is set.
     - test=core_reset
   * - 4
     - The shift could change while enabled, and a register reset changed shift and enable at one edge, so the rounding stage saw changing bits.
     - medium
     - The core copies the shift only while idle; SHIFT writes while enabled are refused; a register reset disables the filter.
     - test=shift_saturation, test=register_reset
   * - 5
     - tf_ready came from a synchronously reset flop while the reset asserted asynchronously, so a beat could be taken at the edge where the input stage reset.
     - medium
     - Both resets pass through two-flop synchronizers; tf_ready and reg_ack are gated by the synchronized reset.
     - test=core_reset
   * - 6
     - The coefficient store was given three times the prototype per word.
     - medium
     - Each word holds 2T coefficients per SRAM, 4T for the pair.
     - test=coefficients
   * - 7
     - The placer put the operand registers in the middle of their multipliers, 54 um from the bank's farthest flop.
     - medium
     - The data operand registers are placed within 15 um of their bank, and the wire onward is timed in the multiplier's first stage.
     - operand distance report after placement; the read-port report after routing
   * - 8
     - DL2's pin channel was 15.75 um, and the coefficient SRAMs faced each other across 16.75 um.
     - medium
     - DL2 between DL0 and DL1 with 20 um channels on every pin edge (see finding 21); both coefficient SRAMs MY, each with its own channel.
     - the floorplan check in CI
   * - 9
     - The flop count was 6,000 where the units add up to 7,500, so the placed count was underestimated.
     - medium
     - Estimate corrected. T stays a functional parameter chosen from 5 to 7 by the first synthesis count.
     - the first synthesis and placed counts in runs/

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - A vector with 31 beats at its window's close was discarded, and its tf_last then closed tf_ready for the next window, which underran in turn, and so on for ever.
     - high
     - A discarded vector's tf_last leaves tf_ready high while the window is open; a window that closes with no beat adds to a backlog of vectors to discard, so a late vector no longer locks the source out. What a late, skipped or misframed vector costs is given in the interface specification under Transform input.
     - test=late_vector
   * - 11
     - A misframed vector had no defined result, and a core reset in mid-vector produced one.
     - medium
     - A misframed vector is invalid and reads as zeros; an early tf_last ends it and nothing after it is discarded.
     - test=framing, test=core_reset
   * - 12
     - The start rule left the slack of a periodic source open, and the natural choice gave none.
     - medium
     - F = 29 cycles, which gives a source that repeats every 60 cycles 24 cycles of lateness.
     - test=late_vector
   * - 13
     - A register reset copied the new shift into the core while samples were still in the pipeline, so up to 16 samples went out at full scale.
     - medium
     - The shift is copied only while the core is idle, which is after the last sample has left the pipeline.
     - test=register_reset
   * - 14
     - Counter snapshots were refused while enabled, so counts could only be read by stopping the RF output.
     - medium
     - Counter reads are served whenever the core is out of reset; only coefficient accesses need the core idle.
     - test=enable_disable

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A periodic source skips vector 5. Window 5 closes empty and the backlog becomes 1, vector 6 is discarded, window 6 closes empty again, and so on: the output stays zero for good. A vector with no tf_last does the same.
     - high
     - A window adds to the backlog only if no vector is in progress at its close and none ended inside it; a discarded vector that ends inside a window leaves the backlog alone.
     - test=late_vector (skipped vector, missing tf_last)
   * - 16
     - The block took the whole 3% of IR drop while the top's grid drop adds to it.
     - medium
     - The block takes 2% and leaves 1% to the top; the sign-off limit is tightened to 2%.
     - the sign-off drop check at 2%
   * - 17
     - A core reset just after the core acknowledged a read-and-clear let the access complete as served with zero data and no REFUSED flag.
     - medium
     - The outcome is served or refused; CORE_RESET wins at the same edge, and the response is held without reset until the register side has taken it.
     - test=core_reset
   * - 18
     - A coefficient write could be served with ENABLE set, in the idle cycle of a core that was re-enabled while stopping.
     - low
     - The core serves coefficient accesses only while idle with its synchronized enable low; software waits for STATUS.CORE_IDLE.
     - test=coefficients
   * - 19
     - SHIFT was copied in every idle cycle, so a SHIFT write could be caught mid-change and the load was not a qualified crossing.
     - low
     - The core copies SHIFT once, as the synchronized enable takes it out of idle.
     - the sign-off crossings check; test=shift_saturation
   * - 20
     - A register reset during a coefficient write dropped the held address and data while the core still merged them.
     - low
     - The core takes the request's fields in the cycle it first sees the request; the lost count of an aborted read-and-clear is stated.
     - test=register_reset
   * - 21
     - With DL0 and DL1 pins at x = 33.25 um, DL2 at x = 52 um left an 18.75 um channel, and DL2 mirrored had its pins away from the input stage, so its write bus crossed the macro.
     - low
     - DL2 clear of the west channels (x = 55.9 um at the first floorplan). It stays MY, beside the MAC array, and the write bus crosses it on M5 and above.
     - the floorplan check in CI
   * - 22
     - The reset release and assertion cycles of tf_ready and reg_ack did not follow the interface's own cycle convention.
     - low
     - Exact cycles given, and the core's enable synchronizer is cleared by the core reset.
     - test=core_reset, test=register_reset
   * - 23
     - Writes to read-only registers, the reset value of STATUS and the core-access latency were not specified.
     - low
     - Writes to read-only registers are ignored and never refused; STATUS reads its live bits; a core access completes within 16 reg_clk cycles.
     - test=registers

Review of the closure changes
-----------------------------

Two changes to the clock and scan structure came with the hold rework after the RTL freeze: the SRAM clock pins taken from earlier points of the core_clk tree, and the scan chains reordered along the tree's leaves. They were reviewed in the same way, by a reviewer who had no part in them, on the routed block of run 08 and its sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - Each SRAM clock pin (25 fF, with 16 to 50 um of wire) hung straight on a leaf net of the tree slowed every register on that net, up to 32 ps at SS. The core_clk register spread grew from 25 to 47 ps, and the ICG of the tap-6 line register and DL1's clock pin reached 83 and 77 ps of slew at TT, past the 60 ps target, unseen by the sign-off's slew item, which counts register pins.
     - medium
     - Each SRAM clock pin is driven by a buffer of its own beside the pin, fed from the tree net that gives the lead.
     - runs/10: worst clock-pin slew, register spread and skew figures
   * - 25
     - The records of runs 07 and 08 put the rise of the clock skew to 61 ps on the SRAMs' lead and the port skew of 29 ps on the reorder's new first flops. Both came from the SRAM pins' load on the leaf nets; the 29 ps flop is the last flop of chain 13, under a clock gate on DL2's net.
     - medium
     - The records are corrected.
     - runs/07, runs/08
   * - 26
     - The SRAM clock step took the earliest candidate when none met the lead, with no word in the log: DL0 and DL1 led the mean by only 15 and 17 ps, and the lead had no upper bound.
     - low
     - The step takes the candidate nearest the lead and says in the log when it is outside the tolerance.
     - the flow log, cts stage
   * - 27
     - The reorder chose each run's first flop by distance, which moved the scan ports' registers; on chain 0 the new first flop gave the scan_in hold path that failed run 07.
     - low
     - The first flop of every run stays as stitched, as the last does.
     - runs/10, hold at FF

Review of the 1.1 change
------------------------

Release 1.1 adds OUTPUT.OFFSET_BINARY as an ECO on the 1.0 layout. Its definition was read against the specification, the interface and the released flow before any work, and the plan of the change and of the ECO (the interface and specification text, the RTL and netlist patch equations, the stages and the frozen sign-off) was read again by a reviewer who had no part in it, before the RTL was written. Rows 28 to 31 are the findings on the definition, rows 32 to 37 those on the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - dac_data was to carry 8192 in each lane during a core reset. At power-up with both resets low the core's copy has no known source until the register reset has cleared OUTPUT, so bits 13, 27, 41 and 55 were unknown from the fourth core edge and the reset check failed.
     - high
     - dac_data is 0 in reset in both formats, and the core reset clears the core's copy. The interface gives the cycle from which the new format's zero follows a core reset (M+6).
     - make reset-x on the 1.1 RTL and the final netlist; test=output_format (core reset alone with OFFSET_BINARY at 1)
   * - 29
     - A register reset while running with OFFSET_BINARY at 1 cleared OUTPUT at the same edge as ENABLE, and with a plain synchronizer the rest of the hop and the drain (up to about 70 cycles) left in two's complement, so +100 reached an offset-binary DAC as -8092.
     - high
     - As for SHIFT, the core keeps its own copy, loaded from the synchronized bit only while idle. The crossing is a synchronizer followed by a qualified copy.
     - test=output_format (register reset while running and while starting)
   * - 30
     - The released ECO stage's repair runs detailed placement over the whole block and places all fill again, with no 1.0 cell fixed, so the legalizer could move 1.0 cells.
     - medium
     - Every 1.0 instance is locked and kept from resizing; new cells take spans of fill near their aim and nothing else moves; fill is removed only under them; the ECO's cells carry the prefix ``eco11_``.
     - sign-off's frozen check against 1.0's final DEF, cells moved 0 (runs/12)
   * - 31
     - The released ECO stage opens route_detail and reads sign-off's extraction of it: reused, it would repair 1.0's block and overwrite 1.0's final database; pointed at the patched block it would judge the new nets without parasitics. An incremental route can also stop on untouched nets.
     - medium
     - The patch and the repair are stages of their own (eco_patch, eco_repair); the repair reads sign-off's extraction of the patched block; nets that the router names are routed again and counted.
     - runs/12: eco_repair report on the patched block's own extraction; sign-off's nets_rerouted and cells figures
   * - 32
     - The bound after an OUTPUT write was stated with no conditions. A write taken during a core reset, a write taken while CORE_IDLE still read 1 after the core had left idle, and a register reset in idle each break it.
     - medium
     - The interface gives one rule for each case: the bound from the write's edge with the core idle and out of reset, M+6 after a core reset, the second cycle after the core's next idle cycle, and a register reset counted as a write of 0.
     - test=output_format (taken writes timed to the edge, core reset); untested:output_write_in_reset and untested:output_idle_reset in tb/pending
   * - 33
     - The plan had no verification part: the 1.0 cases never write address 0x004, so mutants of the new logic survive and no bound is checked.
     - medium
     - The bench, model and cases get new runs for the format, refusals, bounds and both resets, as a patch in eco/ and new cases.
     - sign-off's bench and mutants checks (runs/12)
   * - 34
     - The plan had no 1.1 sign-off configuration beyond the frozen table: crossings, equivalence, the RTL check and the committed views would all have judged 1.1 against 1.0's files.
     - medium
     - The sign-off configuration names the 1.1 design description, a synthesis of the 1.1 RTL in its own build folder, the OUTPUT crossing, the repaired DEF and the 1.1 views.
     - sign-off's crossings, equiv, rtl and rebuilt checks (runs/12)
   * - 35
     - The frozen exceptions named only eco11_*, but the four new registers keep synthesis's names and are new clock sinks, and a fill pattern would hide fill removed anywhere else.
     - low
     - The exceptions name the four registers. The check compares no fill and counts no added cell against a kept item, and it fails on an exception that matches nothing, so eco11_* and the fill are not listed; the ECO stages' reports list every fill cell removed.
     - runs/12
   * - 36
     - A new register placed only "beside a flop of its own clock" could end a chain on the synchronizer's first stage, and the plan's claim of chains within one flop was wrong.
     - low
     - Each new register joins a chain between two registers of its clock, the synchronizer's first stage right before its second; the specification says within 2%.
     - make scan-chains on the final netlist (runs/12)
   * - 37
     - "With OFFSET_BINARY at 0 the block is 1.0's bit for bit" was not exact: a refused write to 0x004 sets REFUSED in 1.1, where 1.0 ignored the address.
     - low
     - The specification qualifies the sentence.
     - test=output_format (refused writes); test=registers now takes 0x006 as its unlisted address

Review of the 1.2 change
------------------------

Release 1.2 adds spare cells to the 1.1 layout. Its definition was read against the specification, the released flow and the sign-off command's description before any work, and was fixed for each finding (rows 38 to 42). The built plan (the specification's section on spare cells, the planner, the stages, the checks and the first final layout) was then read by a reviewer who had no part in it, and rows 43 to 50 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - Spare flops and the spare clock gate were to have their clock pins tied low. The timer lists a register clock pin that no clock reaches, so 60 to 80 spare clock pins would fail sign-off's constrained check in both modes, and the own floorplan check would count the spares' tied SE pins as missing from scan_en.
     - high
     - Each spare flop's and clock gate's clock pin is on an ungated leaf net of its domain, with every other input tied. [frozen].except names these new sinks; the repair after the spare stage judges hold and port skew with them. The own scan and floorplan checks name the spares by pattern and still fail on any other.
     - the one-cluster trial through equiv, rtl, constrained, clocks and structure (runs/14); sign-off's constrained, clocks, slack and frozen checks on the 1.2 block (runs/14); make scan-chains-spare-bad and check-floorplan-spare-bad
   * - 39
     - The rule for using a spare flop took the nearest leaf of its domain and a chain place between two flops of the same clock. Beside the line registers the nearest leaf is gated one cycle in four, at the DAC registers a gated leaf breaks their ungated clock, and a chain place between flops of another leaf misses shift hold at FF by up to about 18 ps.
     - medium
     - A new flop takes the clock and scan-enable nets of an anchor register with the clock and gating that its function needs, and joins the chain right after it, as 1.1's registers did. A spare clock gate is fed from the net that feeds its group's gates.
     - the rule in the specification (Spare cells, Using the spares); used in release 1.3, whose three flags take the scan enable and chain place of their anchor u_counters.count_q[34] on its own leaf (runs/16)
   * - 40
     - A reach of 20 um cannot carry a datapath-bit fix at 1.2288 GHz: a spare 20 um from driver and load adds about 40 um of wire, 50 to 60 ps at SS with the driver's extra load, against a worst setup slack of +46.4 ps in the multipliers.
     - medium
     - In the MAC lanes, lane sums and output stage every logic cell lies within 10 um of a datapath cluster; elsewhere 20 um. The specification gives a worked timing case at the reach.
     - make spare-reach on the final DEF (runs/14); the worked case in the specification (scripts/spare_timing_case.tcl)
   * - 41
     - The cluster mix could not carry a register-field change like 1.1's, whose patch used 21 gates and a flop at the register port and 6 gates and 3 flops at the core access, against about 13 gates and 2 flops in a cluster.
     - medium
     - The mix is weighted by use: control clusters hold several inverters, NAND2, NOR2 and AND2, wide gates, selects, XOR2 and XNOR2, an adder cell, four scan flops and a clock gate, and datapath clusters are small. 1.1's patch is mapped onto the spares cell by cell.
     - make spare-mapping on the final DEF: every patch cell on a spare within reach (runs/14; the first mapping found no second NOR4 for the address decode, and the control mix took a second one)
   * - 42
     - Repair cells were to carry the spares' name pattern, so a live hold buffer would be counted as a spare and could be rewired by a later change.
     - low
     - Repair cells are named eco12_*, spares spare12_*, and a cell counts as a spare only while every input but the clock is on its cluster's tie nets and its outputs are open.
     - make spare-reach, seen to fail on a spare with an input moved to a live net (make spare-reach-bad)
   * - 43
     - The planner took any net with a register's or clock gate's clock pin as a leaf, so 24 spare clock pins sat on trunk nets above clock gates, clock buffers and SRAM clock buffers, with up to 3,658 registers below. Their wire cost 16 of the repair's 24 hold buffers behind bank 4's gate, and a later change that moved one of these flops would disturb the whole subtree.
     - high
     - A leaf is a net whose loads are all register clock pins, traced to its port through buffers alone. The spare-reach check fails a spare clock pin on any other net.
     - make spare-reach, which fails on the 24 pins of the first layout and passes on the final one (runs/14)
   * - 44
     - The leaf was the nearest with room, with no bound on the distance: one cluster took a leaf 53.5 um away, and the block's worst clock slew (44.0 ps at TT) was at a spare's clock pin.
     - medium
     - Clusters are planned where a leaf has a register within 15 um, unless no point within reach of the cells has one. The check reports the farthest clock wire, and the specification lists the clusters over 15 um.
     - make spare-reach (clock leaves line) and sign-off's clocks check (runs/14)
   * - 45
     - The rule for a spare clock gate named the net that feeds the group's gates, but the control units, where the spare gates stand, have no clock gates, and a gate on a leaf delays its group by 30 to 45 ps at SS.
     - medium
     - The specification gives the rule for a new group in a control unit and the skew that the change must time.
     - the specification (Spare cells, Using the spares); not exercised until a change uses a spare clock gate
   * - 46
     - The scan and floorplan checks excused any cell named like a spare flop or clock gate, so a spare taken into use but left off its chain or off scan_en would pass.
     - medium
     - A spare is excused only while its data, scan and enable pins are on its cluster's low tie net. The mapping takes only counted spares.
     - make scan-chains-spare-bad (a spare flop in use and off the chains fails)
   * - 47
     - The pattern that set aside the control units' data and copy registers also caught the reset synchronizers and the OUTPUT synchronizer, 24.5 um from the nearest control cluster.
     - low
     - The pattern names only the loader's write word, the coefficient operands and capture stage, and the sequencer's copies.
     - make spare-reach: 384 control registers, worst 19.6 um (runs/14)
   * - 48
     - Figures of the first specification text did not follow from the files: the spread of a cluster, the worst slack, the area argument for the cluster count and the region table.
     - low
     - The section gives the figures of the final layout and the planner's own unit names.
     - runs/14
   * - 49
     - The repair read only the SS extraction, for the fast scenes too, so hold at FF was judged on the wrong wires.
     - low
     - It reads sign-off's FF extraction for the fast scenes. With that and the true leaves it adds 3 hold buffers where it added 24.
     - sign-off's slack check (runs/14)
   * - 50
     - Only the register-port clusters start on reg_clk leaves, so most spare flops near reg_clk registers start on core_clk.
     - low
     - The specification says that the starting leaf only keeps a spare timed, and that a used spare takes its anchor's clock in either domain.
     - the patch procedure of a spare flop stops on a spare that is not on its anchor's clock leaf (make metal-patch-bad, runs/16)

Review of the 1.3 change
------------------------

Release 1.3 adds EVENTS and REVISION in metal alone, on the spares of the 1.2 layout. Its definition was read against the specification, the interface, the released flow and the sign-off command's description before any work, and was fixed for each finding (rows 51 to 53). The built change (the RTL and netlist patches, the metal-only stages, the sign-off configuration, the spare checks after the change and the first final layout) was then read by a reviewer who had no part in it, and rows 54 to 59 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - The netlist patch was to be proved by the equivalence tool before layout work, but the spares exist only in 1.2's routed netlist, with its tree, hold buffers and spares, on which the tool ended with no relation between the registers, and the flags keep spare names, which no name hint pairs.
     - medium
     - The patched database is proved before routing by the sign-off command's own equiv and rtl checks against a synthesis of the 1.3 RTL, and the flags keep their spare names.
     - make events-proof on the patched DEF before routing: equiv and rtl pass, 8,648 registers and 8,647 clocks, three more of each than on 1.2's layout (runs/16); the whole sign-off's equiv and rtl on the final block
   * - 52
     - The 1.2 spare checks fail every used spare on 1.3's DEF, since its inputs are off the ties, and then measure reach only to full clusters, so the register port and the counters go out of reach. The mapping of 1.1's patch needs the register port cluster's NOR4 gates, NOR3 and AND4.
     - medium
     - The patch writes the list of spares it used. On 1.3's DEF a listed spare is live logic, every other spare is judged as in 1.2, reach is judged kind by kind on the spares left, and 1.1's patch is mapped onto them. The register port decode takes no NOR4, NOR3 or AND4 of spare12_c003. 1.2's DEF keeps its own checks.
     - make spare-reach-used, spare-mapping-used, spare-reserve and used-spares on the final DEF, each seen to fail on a bad list (runs/16). The fit holds (35 of 35); reach by kind does not for 1,027 cells, listed in tb/pending
   * - 53
     - REVISION was to take CONFIG bits 7:4, but the testbench and any 1.0 driver take the whole CONFIG word as T, so every run would stop at its first CONFIG read with T = 23.
     - medium
     - REVISION gets the address 0x005 of its own, unlisted and reading 0 before 1.3, and CONFIG reads T alone.
     - test=registers, whose events program reads REVISION as 1 and CONFIG as T. The released runs pass unchanged on the 1.3 RTL, apart from the registers run's reads of 0x005, 0x016 and 0x01E, which 1.3 defines (runs/16)
   * - 54
     - The own checks of the sign-off target took their testbenches from /tb/: the 1.3 source folder was named in an immediate assignment before it was defined, and the first whole run stopped at the scan shift simulation.
     - high
     - The assignment is deferred.
     - make signoff: the scan shift simulation passes on the 1.3 netlist, 16 chains of 539 to 544 flops (runs/16)
   * - 55
     - The sign-off allows twelve bench runs, so test=events could not run in it, and the released registers run read 0x016 and 0x01E only as 0 and REVISION with bit 0 masked: no sign-off bench, coverage, mutant or gate-level run saw a flag set.
     - high
     - The events program runs inside test=registers, after the registers program has passed, behind a core reset and a register reset. The bench has twelve runs again.
     - sign-off's design, bench, coverage, mutants and gatesim on the 1.3 sources; 22 of 23 hand-written mutants of the new logic caught by test=registers (doc/signoff.rst)
   * - 56
     - The repair stage named a register by its escaped database name, which the patch's procedures escape again, so a hold miss at any bracketed endpoint (all of the change's endpoints are bracketed) would have stopped the release instead of being repaired. The path had never run.
     - medium
     - The repair names the register as the netlist spells it. A trial at a 25 ps margin applies the spare buffers that it chooses, routes them in metal and judges each endpoint again in the scene that named it. The final block is judged again by the whole sign-off.
     - make events-repair-trial: 12 spare buffers at bracketed endpoints, 31 nets routed, 0 cells changed, each endpoint 13 to 74 ps better in the scene that named it (runs/16)
   * - 57
     - The routing step saved its database before the wiring comparison, so after a comparison that failed the next make took the step as done.
     - medium
     - The comparison runs before the read-back, which writes the database last.
     - tools/flow.mk, metal_route_steps
   * - 58
     - The listed miss of reach after the change let any reach failure pass, of any size.
     - low
     - The sign-off target goes on only with no fault in the spares and no more cells out of reach than the tb/pending row gives.
     - make signoff (reach_miss)
   * - 59
     - The reach figures counted a cell once for each class it belongs to (1,214 for 1,027 cells), and took a used control-cluster gate for a lane cell because of the registers around it (27.5 um for a lane cell where the worst real one is at 24.9 um).
     - low
     - Distinct cells are counted, and a used spare is judged as a cell of its own.
     - make spare-reach-used (runs/16)

Review of the 1.536 GHz grade
-----------------------------

Release 2.0 is a grade of the block at a core clock of 1.536 GHz, a new layout of the 1.3 function in 1.3's outline. Its definition was read against the requirements, the specification, the limits of sfb and the grade's draft limits, the released multiplier and the sign-off command's description before any work, and was fixed for each finding (rows 60 to 62). The period and the miss of about 116 ps at it, the port budgets of 216 and 296 ps, the port register spread (32.6 ps allowed against 14.9 ps on 1.3), IR drop at about 1.25 times the power, the SRAM's minimum period of 0.157 ns, the read ports at 651.0 ps and the crossings at the faster clock were found sound. The draft limits kept 5 mW for each SRAM, and the grade's limits take 6.25 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 60
     - Only tb/ and the released patches were to be locked, and the case generator was to plan enable_disable again so that it holds at both ratios of the clocks. At 6.144 core cycles per register cycle a core access of 16 register cycles takes 98 core cycles where it took 79, so every step that a 1.3 case places inside a hop moves by about 20 cycles. The regenerated cases would also feed the released sfb, so 1.3's bench, gate simulation, coverage and mutants would run on cases that it was never signed off with, and no locked file would show it.
     - high
     - The cases of the released bench's programs are locked with the bench. The generator has a twin of enable_disable, enable_disable_1536, planned at the grade's ratio under a name of its own, and the grade's run list is sfb's with the twin in place of enable_disable. The released cases stay unchanged.
     - ``signoff lock`` in CI for both configurations; make check-cases, in which the generator writes every released case unchanged; the grade's bench with test=enable_disable_1536 (the sign-off's bench check of sfb_1536, runs/18); sfb's bench on the released cases
   * - 61
     - Only rtl/, tb/ and eco/ were to be frozen. The timing remedies (a fast adder mapping, SLVT on the cones that miss, floorplan and placement changes, the 651.0 ps period) live in the constraints and the synthesis and flow settings that also build 1.0. Changed there, they would move 1.0's netlist and placement, 1.2's planner would put its clusters elsewhere, the hand-written 1.3 patch would no longer find its spares, and sfb would fall out of SIGNOFF PASS.
     - high
     - rtl/, tb/, eco/, the constraints and every setting that builds 1.0 to 1.3 keep their values. The grade has its own design description, SDC period and settings file, which the stage scripts read through variables, and a script changed for that must still rebuild 1.0 to 1.3 byte for byte.
     - the final DEFs of 1.0 to 1.3, rebuilt with the grade's changes, compared by sha256 with a build of the 1.3 release commit (runs/18); sfb's whole sign-off
   * - 62
     - The outline is kept, but prefix adders alone would add about 300 to 600 um2, 1 to 2 points of utilization, before register copies and repair. The floorplan check holds the block to a 50% start, so the grade would fail its own check or have the check's setting changed without a written reason. The list of own checks for the grade also left out utilization and the four-state reset simulation.
     - medium
     - The specification derives the grade's starting utilization from its first synthesis in the kept outline (50.34%, runs/18) and bounds it at 55%, and the floorplan check holds the grade to that bound. Every own check of 1.0 to 1.3 is listed for the grade.
     - make check-floorplan on the grade, which runs in CI; make check-floorplan-grade-bad, which fails above 55% (55.7%) and on one pin moved off the abstract's place

Review of the built 1.536 GHz grade
-----------------------------------

The built grade was read by a reviewer who had no part in it: its constraints and settings, the floorplan against the data flow, the worst paths in the sign-off reports of run 19 and in a timing run of the reviewer's own, the layout pictures and the records of runs 18 and 19. The reviewer also ran timing sessions of its own on the final layout. Every figure in the records of runs 18 and 19 and in runs/signoff.csv was found to match the sign-off report and the stage logs. The following were found sound: what limits setup (the lane arithmetic, then the transform input, dac_data and tf_ready) and hold (scan hops between gated line-register leaves), the clock slew at TT on every clock pin (56.7 ps at worst, on a clock buffer's input), the SRAM clock lead and input hold at FF (+9.5 ps, an estimate), the SRAM read paths and minimum period, the SRAM places and the floorplan against the data flow, and the IR drop, which rose 1.39 times over 1.3's where the definition review expected about 1.25. Not read: the sign-off groups other than timing, gate-level simulation, coverage and mutants, synchronizer MTBF at 1.536 GHz, the spare clusters' clock anchors and the congestion maps. The work of run 20 (views, abstract check, spare mapping) was not reviewed either.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 63
     - The 10 um lane reach of 1.2's plan does not carry a one-bit fix at 651.0 ps. On the grade's reach case (bit 15 of a tap-5 sum register of lane 1, +56.4 ps, driven by a full adder's weak sum output) an XOR2x2 at 9.3 um leaves -40.3 ps and an INVx2 at 8.1 um -10.2 ps. On the worst endpoint an XOR2x2 at 3.3 um leaves -9.5 ps. The specification's rule from 1.3, that a product-register fix may take an inverter wherever the path has about 30 ps, does not hold on the grade.
     - medium
     - Stated, not changed. The grade keeps 1.2's spare plan (mix and 10 um reach), so no stronger spare was added. The specification gives the grade's worked case and its rule: a bit fix in the multipliers goes one register later (264.9 ps there), unless it is timed with the spare first; the DAC output registers keep at least 166.9 ps, so a 1.1-style sign-bit XOR fits.
     - make GRADE=1536 spare-timing-case, in make signoff-1536 (runs/22); the specification, Spare cells of the grade
   * - 64
     - The worked timing case could not run on the grade. scripts/spare_timing_case.tcl read constraints/sfb_func.sdc and took 46.3 ps as sign-off's worst slack, so on the grade it timed at 813.8 ps, found 201.5 ps and stopped. It was not in the grade's sign-off target either.
     - low
     - The script takes the level's SDC and the worst setup slack that runs/signoff.csv records for the level, and stops without either. make signoff-1536 runs it after the sign-off command.
     - make spare-timing-case-bad, which must stop on the other level's constraints, at both levels (runs/22)
   * - 65
     - scan_en is timed in no mode, since both modes hold it by case analysis. Freed, it reaches the last scan enable pin 1.72 ns after the port at SS, through a chain of 17 buffers of 33 to 66 loads each, and the integration notes gave the top no settle time before a capture.
     - low
     - make scan-enable times scan_en in the shift mode with its case analysis freed and must leave slack at the 5.0 ns tester period (+2.09 ns on the grade, +1.99 ns on 1.3). The integration notes ask the top to change scan_en at least one tester period before a capture, and say that capture at the functional rate is not supported. The chain of buffers is kept, because it meets that period.
     - make scan-enable and scan-enable-bad (a 2.5 ns tester clock) at both levels (runs/22)
   * - 66
     - Hold at FF has about 2.4 ps of margin, and the kit has one set of extraction rules, so FF uses the same wire capacitance as SS. With every R and C of the FF extraction scaled to 0.85, scan_in[8] to an SI pin of lane 2 missed hold by 1.19 ps in the shift mode, and four register-port read-data D pins by up to 2.71 ps in the shift mode (on the scan mux's unselected input).
     - low
     - Stated, not changed. The sign-off corners are the kit's, with its one set of extraction rules, and the grade passes hold at FF, TT and SS in both modes with the 2 ps repair margin that 1.3 also uses (+2.0 ps at FF). A wire spread below the extraction is not part of the specification's corners.
     - the reviewer's probe with a scaled SPEF; hold at FF in sign-off (runs/22)
   * - 67
     - Detailed routing cost the grade up to 9.5 ps of hold (99th percentile 7.1 ps), against 3.8 ps on 1.3, while the global-route hold margin of 4.5 ps rests on the 1.x runs. Four endpoints fell below the 2 ps final margin (worst +1.3 ps) and took buffers after detailed routing. Run 19's record did not say so.
     - low
     - Stated, margin kept. The hold repair after detailed routing mends what the global-route margin leaves, and no endpoint went negative, so the grade's settings keep 4.5 ps. The figure is given here and in run 22's record.
     - the route_detail stage log of the grade; hold at FF in sign-off (runs/22)
   * - 68
     - The README gave the grade's routed utilization as 50.9%, which is sign-off's figure over the whole core. The bound is on the core less the keep-out, where the final layout reads 51.8%. The specification's 50.34% start counts 147.8 um2 of taps, the floorplan's estimate, where the 3,240 inserted taps take 94.5 um2 (50.14%).
     - low
     - The README quotes 51.8% against the 55% bound, and the specification names the tap figure as the floorplan's estimate and gives the start with the inserted taps.
     - make check-floorplan on the final layout (utilization line)

Review of the compact outline
-----------------------------

Release 3.0 is the 1.3 function at 1.2288 GHz in a compact outline, built new at 70% starting utilization. Its definition was read against the requirements, the plan, the draft limits, the released floorplan and power-grid scripts, the released abstract and the SRAM abstract before any work, and was fixed for each finding (rows 69 to 71). The 70% outline arithmetic (about 170.6 x 121.9 um, under the 21,000 um2 goal), two SRAMs in the core height, the east, north and south pins in 1.3's order beside the keep-out, the line and capture registers at about 40% of their channels, the wire lengths against 1.0's, IR drop at 1.0 to 1.4%, the spare count and reach, the port register spread, the read ports and the rebuild through setting variables were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 69
     - With both west SRAMs against the west edge, the transform pins have the 24 um band between them, 20 um inside the SRAM halos. The 131 pins at 1.3's pitch of four M4 tracks (0.192 um) need 25 um, so pin placement would stop at the floorplan.
     - medium
     - The transform pins stand three M4 tracks apart (0.144 um, 18.7 um of the 19.75 um between the halos). The floorplan check holds edge and order against 1.3's abstract, not pitch.
     - make check-floorplan on the compact outline in CI (pin_order); make check-floorplan-compact-bad, which fails on a pin moved to another edge and on two west pins that change places (runs/23)
   * - 70
     - The plan's example put three SRAMs in the south row with 15.5 um channels. With the 0.5 um gap after each channel and the 2 um halo before the keep-out, that row needs 151.4 um and runs 2.8 um into the keep-out at x = 148.6 um.
     - medium
     - The row of three stands along the north edge with 20 um channels (ending at 162.91 um), and the south row holds two (ending at 109.16 um). Each coefficient SRAM stands in the row beside the half of the array that holds its two lanes. No channel is narrower than 20 um.
     - make check-floorplan (orientation, sram_channels, macro_keepout); make check-floorplan-compact-bad with an SRAM moved against the keep-out; the congestion map and overflow at global routing (runs/23)
   * - 71
     - The draft limits kept the chip's 3% of static IR drop as the only IR bar, while the block's share is 2%. The derivative spends about 1.3's power in 72% of its core, so a layout at 2.5% would pass every locked item and the chip would see 3.5%.
     - medium
     - The locked limits of sfb_compact hold a goal of at most 2.0% static drop per rail. The specification estimates 0.94% (VDD) and 1.04% (VSS) for 1.3's strap pitch at the higher density and keeps the pitch.
     - the ir check and the goals of sfb_compact's whole sign-off (runs/24)

Review of the built compact outline
-----------------------------------

The built derivative was read by a reviewer who had no part in it: its constraints and settings, the floorplan and power-grid scripts, the floorplan check, the congestion map, the spare planner and mapping, the records of runs 23 and 24, the stage logs and reports, and the sign-off report of the closure run. The reviewer parsed the final DEF and 1.3's for where the cells landed, and ran timing sessions of its own on sign-off's extraction in both modes. The following were found sound: the constraints (1.3's unchanged), the port registers within 16.1 ps of the mean arrival, setup and hold at SS, TT and FF in the functional mode against the report, the SRAM places and orientations, the bank columns, the pins' counts, spans and pitch, the keep-out, the bad inputs of the floorplan check, the read ports, the congestion table, the IR logs, the spare plan's counts with the register-port cluster on its reg_clk leaf, and 1.3's spare plan unchanged. Not read: the pictures, shift hold at TT, the scan, reset and gate-level simulations, and the grade's spare plan. The reviewer's shift-mode hold (+2.4 ps at FF) differed from the report's, which equals the functional mode's, because its session read the SDC alone, while the configuration gives the shift mode the functional ports' budgets, so the same port input path is the worst in both modes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 72
     - The spare mapping passed 35 of 35 with a use that a metal-only change could not take. Its new aim, the cell nearest all the others, put the OUTPUT.OFFSET_BINARY synchronizer's first stage about 105 um from its data source, and with no clock rule the second stage, a core_clk register, took spare12_c007_sdfh_2, anchored on reg_clk.
     - high
     - The aim is the middle of the cells again, moved to the nearest edge of an SRAM's halo among the rows where it falls on an SRAM, and a patch flop takes only a spare flop whose clock pin traces to the same clock port. 35 of 35 map on every level, each flop on its own clock.
     - make spare-mapping-bad at every level: without the core_clk spare flops the synchronizer must find none, although a reg_clk spare stands 0.9 um away (runs/25, runs/27)
   * - 73
     - The layout as built is not the floorplan that the specification described. DL2's line registers stand in the channel of DL0 and DL1 (median x = 48.8 um), 40 um west of DL2's pins, and the multipliers are spread over the east strip, the channels and the band, with only the banks and their operand registers in the bank columns. Only lane 0's lane sum stands in the east strip.
     - medium
     - Stated. The specification describes the layout as built, and the records and pictures say the same. The derivative meets every target in it (setup +37.8 ps at SS, DL2's read paths +463.5 ps), so placement regions for the line registers and lanes were not added.
     - runs/26 (where the cells landed); the whole sign-off and the read-port check (runs/27)
   * - 74
     - runs/23 put the 43 over-capacity edges in one column at x = 110 um, one track over each, and quoted the first route's lines as the final ones. The final report holds 18 gcells at x = 110 um, 19 at DL2's pin edge and 3 at CF0's, three of them two tracks over.
     - low
     - runs/23 gives both routes' lines and the final report's places, with DL2's read data turning west as the cause at its pin edge.
     - route_global_congestion.rpt and the route_global log (runs/23)
   * - 75
     - runs/24 put the larger clock tree down to more leaves. The log has 130 non-leaf buffers against 26 on 1.3 and one more level, so more leaves explain only 85 of the 189 more buffers.
     - low
     - runs/24 names the deeper trunk as the main difference and the likely cause of the later arrival, and says that the cause of the deeper trunk is not shown.
     - cts.log of both levels (runs/24)
   * - 76
     - runs/24 gave setup at TT and FF from register paths alone (+247.5 and +309.7 ps), where the report's figures take the output paths too (+246.3 and +284.7 ps), and compared the compact outline's port register spread at SS in the functional mode (16.1 ps) with 1.3's worst mode (14.9 ps) as if it were 11.9 ps.
     - low
     - runs/24 gives the worse of the register and output paths, and both of 1.3's spreads.
     - report.json of the sign-off (runs/24, runs/25)
   * - 77
     - The specification cited a run record for the mapping that had not been written, and its IR estimate scaled 1.3's VSS figure alone (1.04%), where VDD scales to 0.94% and measured 0.96%.
     - low
     - runs/25 is written, and the specification gives the estimate per rail.
     - the ir check of the whole sign-off (runs/27)

Review of the low-power block
-----------------------------

Release 4.0 is the 1.3 function at 1.2288 GHz in 1.3's outline, built new from RTL changed for power, at no more than 70.0 mW on the workload's stream window. Its definition was read against the requirements, the plan, the draft limits, the 1.3 sources and run 14's power classes before any work, and was fixed for each finding (rows 78 to 82). The levers' arithmetic, the SRAM clock energy from the macro's view, the flop counts of the lanes, the scan test enables on every new gate and the DAC output registers on the free-running tree were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 78
     - Packed coefficient words, the plan's fallback lever, would carry 7 coefficients of cycle c+2 in the word for cycle c and the other 7 in the word for c+1, so in 20 of the 60 hop phases 14 coefficients reach the DAC register 9 or 10 cycles after their address, against the 8 that the latency check and the plan require.
     - medium
     - The coefficient word layout stays 1.3's. A power miss would stand listed with its figure, and a change of latency would go to the specification as a decision of its own.
     - make GRADE=lp latency on the low-power RTL (8 cycles in every lane and tap), and the locked bench on its netlists in the whole sign-off
   * - 79
     - An SRAM gate enabled from the sequencer's write slots would open the filling SRAM in 30 slots a hop for its 16 writes, 9 cycles in 12 instead of about 8, and save 2.48 mW instead of 3.25 mW.
     - medium
     - Each SRAM's gate is enabled by its registered chip enable, high for a sequencer read or a write that the input stage has waiting, so its clock pin rises only in the cycles in which its chip enable is high.
     - make GRADE=lp activity-groups on the whole sign-off's activity: each SRAM's clock edges per stream cycle equal its chip-enable cycles (runs/30)
   * - 80
     - Fresh layouts of the same RTL drew 75.5 to 77.0 mW, so a layout's spread of 1 mW would decide a 6.0 mW target met by levers worth 5.9 to 6.8 mW, and savings against 1.3's ECO layout would mix the levers with that spread. The draft lock left the power corner at its default.
     - medium
     - The first build is the 1.3 sources through the low-power flow in the kept outline (level lp_baseline), and every lever is measured against it by class and unit. The lock holds the corner, mode, run and window.
     - runs/28 (baseline, expected savings) and the power check of the whole sign-off, lever by lever (runs/30)
   * - 81
     - Leaf clusters sized to the sign-off's 60 ps limit would fail it, since routed extraction adds up to 10 ps over the tree's estimate, and a slower edge costs the flops about as much as a smaller leaf buffer saves.
     - medium
     - The tree aims its leaves at 45 ps, and a slower leaf is kept only where the power report shows a net saving. The tree builder already gave 33 ps routed, and the aim changed nothing (runs/28), so no slower leaf was kept.
     - the clocks check of the whole sign-off (slew at most 60 ps at TT) and the power record's clock tree row (runs/28, runs/30)
   * - 82
     - A clock gate in front of an SRAM's clock buffer adds 15 to 21 ps at FF. CF0's lead over the mean arrival would fall from 26.4 to about 11 ps, under the SRAMs' 50 ps input hold, and the 1,144 live SRAM inputs would need hold buffers.
     - low
     - The SRAM's gate takes the place of its clock buffer, with a larger drive (ICGx4), beside the clock pin, fed from the tree net that keeps the pin's lead, chosen among nets up to 90 ps ahead.
     - make GRADE=lp sram-clock-lead on the final block's FF extraction (26 to 39 ps, with a bad input) and hold at FF in the whole sign-off, with the hold buffers against the baseline (runs/30)

Review of the built low-power block
-----------------------------------

A reviewer with no part in the work read the built block after its second full pass: the constraints, the clock gates and their enables against 1.3's sources, the SRAM gates and their clock lead, the carry-save lanes, the spare plan's new rules, the floorplan and pictures, the worst paths and the power report, and the records against the reports (runs/32). The gated registers were found to load exactly when 1.3's did, every gate's test enable to reach scan_en through buffers alone, the carry-save lanes to give the exact sum for T = 5, 6 and 7 over 2 million vectors each, each SRAM gate to sit within 3 um of its pin with wide setup and hold on its enable, and the expected savings' arithmetic to hold.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 83
     - DL0's clock pin led the mean arrival by 25.1 ps at FF on the final block, under the 26 ps that the specification keeps. The specification's reason for aiming at 31 ps, a mean that moves on by about 10 ps, did not hold in that build (+1.4 ps).
     - medium
     - The aim and tolerance are chosen from trial runs of the tree stage so that every pin lies within the range with room for the extraction's 0 to 4 ps, and the specification gives the measured spread instead of the 10 ps.
     - make GRADE=lp sram-clock-lead on the final block; hold at FF in the whole sign-off (runs/31)
   * - 84
     - The spare reach check failed on the new clock buffers: 18 clusters on leaves that also feed a buffer read "not a leaf", and the 16 buffer nets "no cluster's tie net".
     - medium
     - The check takes a leaf that also feeds a cluster's own clock buffer, and that buffer's net when the cluster has the buffer.
     - make GRADE=lp spare-reach (runs/31)
   * - 85
     - The slow clock edge was moved off the counted pins, not removed: 7 of the 16 spare clock buffers see over 60 ps at their input at TT (83.0 ps at clkbuf_spare12_d081), where the sign-off judges no slew, and the flops behind them are clocked about 60 ps after the mean. The worst counted pin, spare12_d068's flop, is 0.9 ps under the limit on a leaf that also drives an 85.5 um wire to a buffer.
     - medium
     - Stated in the specification (Spare cells of the low-power block): a spare flop behind its cluster's buffer must be timed with its later clock, as any spare. A buffer at the leaf's end, or a leaf of its own for a far cluster, was not built.
     - the clocks check of the whole sign-off; the specification's rule of use
   * - 86
     - The 70.0 mW goal rests on the SRAM macro's typical view, which charges a full 2.69 pJ for every clock edge whether the SRAM is enabled or not. The SRAM gates' 4.5 mW saving exists only under that view; without it the block would draw about 71.6 mW.
     - medium
     - Stated in the specification, the records and the README as a limit of the estimate.
     - the power check's figure, marked as an estimate
   * - 87
     - No record said that the power check counts no glitches, and the carry-save tree's five levels of compressors may glitch more than 1.3's product adders.
     - low
     - Stated in the specification and the records. A timed simulation of a lane was not run.
     - none; stated
   * - 88
     - run 30's lever table summed to 9.38 mW against the stated 9.27 mW (the SRAM row taken from the baseline to the final block, the gates build's rises left out), and it named the line registers as the worst hold at FF, where reg_wdata[9] to its register is.
     - low
     - The table takes the first five rows from the gates' build and the carry-save row from there to the final block, with the hold buffers and other logic as a row of their own, and the hold path is corrected.
     - runs/30
   * - 89
     - Row 79 named activity-groups as its check, but that script only printed the SRAMs' clock and chip-enable cycles, so an SRAM gate left open passed it.
     - low
     - On the low-power level activity-groups fails unless each SRAM's clock edges equal its chip-enable cycles, and a bad input with DL0's clock rising in every cycle must fail it.
     - make GRADE=lp activity-groups activity-groups-bad
   * - 90
     - The README still listed the equivalence of the kept registers as open, the spare clock buffers are counted in the clock tree's class, the settings called the ICGx4's drive near that of the BUFx12f that it replaces, and the plan's patch rule places clusters at the points of the very patch that the mapping check then maps.
     - low
     - README and settings corrected; the specification states the counting and that the mapping no longer tests the plan on an unplanned change.
     - README, doc/specification.rst

Review of the reset cases
-------------------------

Release 4.1 adds to the testbench the reset cases that tb/pending listed as runnable but unrun, and changes no RTL or layout. Its definition was read against the requirements, the plan, the released testbench with both patches, the case generator, every level's run list, the RTL of the core access and the register port, the interface and the locked limits before any work, and was fixed for each finding (rows 91 to 95).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 91
     - Every level already has twelve runs, so a new program must join an existing run, which the sign-off judges as one item and which stops at its first error. A new program that failed on the released RTL would need pending rows for the whole run on RTL and netlists and for the mutants at four levels, and would hide later faults of the released programs in that run.
     - high
     - New programs run behind the released programs of their run, and only after those have passed. A new program that fails on the released RTL leaves the shared run and is kept as an own check in make signoff that runs it alone, under a key of its own in tb/pending.
     - the bench and mutants items of each level's whole sign-off (runs/34)
   * - 92
     - The coefficient store takes a request at the fourth core edge and finishes it about ten edges later, while a withdrawal is seen two to three edges after the request falls. Only a request held for one register cycle, raised in the cycle after reg_rst_n is first sampled low, is withdrawn in time, and the released register_reset program raises its requests before the reset (advances 0 to 4), which the core finishes.
     - medium
     - A new operation raises reg_req in the register cycle after the reset is first sampled, as coefficient reads and writes, in the program withdrawn_access behind register_reset, at 813.8 and 651.0 ps; the released advances stand as the other offsets.
     - test=register_reset on RTL and netlists at both clocks, and the coverage of sfb_core_access.sv; hand mutants of the withdrawn branch (make hand-mutants)
   * - 93
     - The rule that no new access is acknowledged before the old acknowledge falls cannot fail at the ports: the stray acknowledge of a broken withdrawn flag is one core cycle wide and has passed the synchronizer before the register side leaves its minimum reset. The survivor numbers also mixed three draws.
     - medium
     - The case checks port outcomes: the first access after each reset is transferred within the interface's bound and returns its own data. The survivors of the withdrawn flag stay listed as equivalent at the ports, with this timing as the reason, and every survivor is named by its draw and number.
     - the mutants items of the whole sign-off; Mutant survivors in doc/signoff.rst
   * - 94
     - The released tasks reject or misjudge three of the cases: a register reset with OFFSET_BINARY at 1 in idle fails by design, an OUTPUT write taken during a core reset fails, and an EVENTS read outstanding across a core reset is checked as counter 6. Editing those tasks would change the released programs at four levels.
     - medium
     - The third patch adds operation codes and tasks only. A check holds it to added lines, none inside a released task but the program loop, and fails on a patch that changes a line or adds one inside reg_reset.
     - make check-bench-patch check-bench-patch-bad in CI; the released programs' results at every level
   * - 95
     - The plan let CI grow to about 25 minutes, over the aim of 20, while run 33 measured 16.8; the added program time repeats in the mutant runs of three levels.
     - low
     - CI stays under 20 minutes.
     - the CI time of the landed head on a clean clone (runs/35)

Review of the race fix and the taps range
-----------------------------------------

Release 4.2 removes the testbench's race on tf_valid and runs the taps range at every level, and changes no RTL or layout. Its definition was read against the requirements, the plan, the released testbench and its three patches, the patch check, the make targets of every testbench copy, tb/pending, the interface and the lock before any work, and was fixed for each finding (rows 96 to 99).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 96
     - The 1.1 testbench copy is made from the output format patch alone, so a fix applied after the reset cases never reaches it, and a fix in the 1.1 list would enter the 1.3 list ahead of the later patches and shift the lines that the patch check compares. The seed-5 draw on 1.1 had no make target, and the frozen 1.0 testbench keeps the race.
     - medium
     - The 1.1 copy takes eco/valid_race_11.patch after the output format patch, in a list that the 1.3 copy does not use. The seed-5 draw is make mutants-11. The README names 1.0 and the releases before 4.2 as carrying the race in their testbenches.
     - make mutants-11 and make check-bench-patch on both copies (runs/37)
   * - 97
     - The patch check looked only inside tasks, and the mid-cycle check is an always block. A patch that restores tf_valid before tf_ready is compared keeps the edge, width and message, passes that check, and can leave a mid-cycle check that never fails. In simulation a restore in the same time step does not blind it, because the compare reads tf_ready before the continuous assignment follows the restore, but a restore 1 ps ahead of the compare does.
     - medium
     - The check holds every always block, function and declaration, with the lines that the race patches may change listed in scripts/bench_patch.py with their reasons. The restore is a bad input of the patch check. make race-mutant requires the check's message as the first failure of tf_ready gated by tf_valid on the 1.3 copy at both clocks and on rtl_lp, and on the 1.1 copy, and fails on a testbench whose check restores tf_valid 1 ps early.
     - make check-bench-patch-bad and make race-mutant race-mutant-bad in CI and in make signoff; hand mutant ready_follows_valid
   * - 98
     - The interface gives the return to idle after a stop from the start state only as one of cycles F+1 to F+16, and STATUS lags by two to three register cycles, so a poll every few register cycles would catch only a gross fault. At 1.2288 GHz no register edge can fall in cycles F+14 to F+16 counted from the write's edge, so no STATUS read can tell F+16 from F+17 there.
     - low
     - start_stops checks tf_ready at F and aims one STATUS sample at F+16 where the clocks allow it (1.536 GHz) and at F+17 where they do not (1.2288 GHz). tb/pending lists the looser bound at 1.2288 GHz, where output_resets still catches a core idle in F+17 from the idle zero.
     - make GRADE=1536 hand-mutants (idle in F+17 caught by start_stops alone, idle in F+16 equivalent); start_stops_at_bound and start_drain_long in make hand-mutants
   * - 99
     - The other-taps target read the 1.3 RTL whatever the level, its bad input damaged only 1.3's RTL, and one output folder and one pending row served every level, so a run of the low-power level would pass on 1.3's RTL and a failure could not be placed.
     - low
     - make other-taps takes the level's RTL, period and run list, writes to build/other_taps/LEVEL, names a failing run LEVEL/T/run under other_taps_LEVEL in tb/pending, and has a bad input for each level that damages that level's own RTL and must be among the files run.
     - make other-taps and other-taps-bad for sfb, GRADE=1536 and GRADE=lp in make signoff (runs/37)
