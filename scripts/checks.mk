# Own checks beside the sign-off command, and the bad inputs that each must fail on.
# The Makefile gives BUILD, RTL_FILES and OPENROAD. The checks read the flow's outputs
# and never build them, so a missing netlist or DEF fails the check.

CHECKS := build/checks$(GRADE:%=_%)
CHECK_THREADS ?= 2
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
CHECK_MODELS := sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_L.sv

SCAN_NETLIST ?= $(BUILD)/scan_stitch.v
RESET_NETLIST ?= $(BUILD)/synth.v
VT_NETLIST ?= $(BUILD)/synth.v
READ_PORT_DEF ?= $(BUILD)/place_detail.def
COVERAGE_DIR ?= build/coverage$(GRADE:%=_%)

# The RTL and testbench of the simulated checks: the repository's own, or the 1.1 copy
# with CHECK_SOURCES=build/eco11/src/; the grade gives both from its 1.3 copy, and the
# low-power block its own RTL with the 1.3 testbenches
CHECK_SOURCES ?=
CHECK_RTL_BASE ?= $(RTL_FILES)
CHECK_RTL = $(addprefix $(CHECK_SOURCES),$(CHECK_RTL_BASE))
CHECK_TB ?= $(CHECK_SOURCES)tb

.PHONY: own-checks own-checks-bad scan-chains scan-chains-bad vt-share vt-share-bad \
        read-ports read-ports-bad check-integration check-integration-bad coverage

own-checks: scan-chains scan-shift reset-x latency vt-share read-ports
own-checks-bad: scan-chains-bad scan-chains-spare-bad scan-shift-bad reset-x-bad latency-bad vt-share-bad read-ports-bad

# A check passes when it exits 0 (status) and prints its PASS line, and a bad input is seen to
# fail when the check exits non-zero with its FAIL line.
expect_pass = grep -E '^$(1) (PASS|FAIL)' $(2) || tail -n 20 $(2); [ $$status -eq 0 ] && grep -q '^$(1) PASS' $(2)
expect_fail = grep -E '^$(1) (PASS|FAIL)' $(2) || tail -n 20 $(2); [ $$status -ne 0 ] && grep -q '^$(1) FAIL' $(2) \
  && echo "$(1) failed on its bad input, as expected"

# kit cell models
# The kit's Verilog models come in RVT only, so a copy is renamed to each threshold
# flavour of the netlists. Their primitives are guarded and load once.
$(CHECKS)/cells/asap7_%.v: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# scan chains
scan-chains:
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --hex $(CHECKS)/scan/chains.hex > $(CHECKS)/scan/chains.log 2>&1; \
	  status=$$?; $(call expect_pass,scan_chains,$(CHECKS)/scan/chains.log)

scan-chains-bad:
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py tests/cases/scan_chains/broken.v --chains 2 > $(CHECKS)/scan/chains_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,scan_chains,$(CHECKS)/scan/chains_bad.log)

# A netlist with an ordinary scan flop, a spare flop and a spare flop in use off the chains
# must fail on the ordinary flop and on the one in use alone.
scan-chains-spare-bad:
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py tests/cases/scan_chains/spare_off_chain.v --chains 2 > $(CHECKS)/scan/chains_spare_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,scan_chains,$(CHECKS)/scan/chains_spare_bad.log)
	grep -q '^scan flop off the chains: loose$$' $(CHECKS)/scan/chains_spare_bad.log
	grep -q '^scan flop off the chains: spare12_d001_sdfh_1$$' $(CHECKS)/scan/chains_spare_bad.log
	grep -q '^1 spare flops off the chains by pattern' $(CHECKS)/scan/chains_spare_bad.log
	! grep -q '^scan flop off the chains: spare12_d001_sdfh_0' $(CHECKS)/scan/chains_spare_bad.log

# threshold voltage mix of a netlist; on a DEF the slvt rule of check-floorplan counts it
vt-share:
	@mkdir -p $(CHECKS)
	python3 scripts/vt_share.py $(VT_NETLIST) > $(CHECKS)/vt_share.log 2>&1; \
	  status=$$?; $(call expect_pass,vt_share,$(CHECKS)/vt_share.log)

vt-share-bad:
	@mkdir -p $(CHECKS)
	python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.v > $(CHECKS)/vt_share_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,vt_share,$(CHECKS)/vt_share_bad.log)

# read ports: setup slack at SS and path length from bank entry to operand register
read-ports:
	@mkdir -p $(CHECKS)
	DEF=$(READ_PORT_DEF) SDC_FILE=$(FUNC_SDC) $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/read_ports.tcl > $(CHECKS)/read_ports.log 2>&1; \
	  status=$$?; grep -E '^(bank|read port)' $(CHECKS)/read_ports.log; $(call expect_pass,read_ports,$(CHECKS)/read_ports.log)

read-ports-bad:
	@mkdir -p $(CHECKS)
	DEF=$(READ_PORT_DEF) SDC_FILE=$(FUNC_SDC) DAMAGE=tests/cases/read_ports/damage.tcl $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) \
	  scripts/read_ports.tcl > $(CHECKS)/read_ports_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,read_ports,$(CHECKS)/read_ports_bad.log)
	grep -q '^bank 2 lane 1 .* MISS' $(CHECKS)/read_ports_bad.log

# integration of the hand-off views in a top of two instances, against the final routed block
INTEGRATION_DIR = $(BUILD)/integration
INTEGRATION_RUN = VIEWS=$(BUILD)/views DEF=$(ROUTED).def THREADS=$(CHECK_THREADS) $(OPENROAD) -no_init -exit scripts/check_integration.tcl

check-integration:
	@mkdir -p $(INTEGRATION_DIR)
	WORK=$(INTEGRATION_DIR)/views $(INTEGRATION_RUN) > $(INTEGRATION_DIR)/check.log 2>&1; \
	  status=$$?; sed -n '/^\(PASS\|FAIL\) /,$$p' $(INTEGRATION_DIR)/check.log; $(call expect_pass,check_integration,$(INTEGRATION_DIR)/check.log)

# The check must fail on damaged views, each fault on its own rule, and name the shifted arc.
check-integration-bad:
	@mkdir -p $(INTEGRATION_DIR)
	WORK=$(INTEGRATION_DIR)/damaged DAMAGE=tests/cases/integration_bad/damage.tcl $(INTEGRATION_RUN) \
	  > $(INTEGRATION_DIR)/check_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,check_integration,$(INTEGRATION_DIR)/check_bad.log)
	@for rule in $$(cat tests/cases/integration_bad/expected.txt); do \
	  grep -q "^FAIL $$rule:" $(INTEGRATION_DIR)/check_bad.log || { echo "check_integration missed $$rule"; exit 1; }; done
	grep -q '^miss at slow: u_sfb0/tf_valid setup core_clk' $(INTEGRATION_DIR)/check_bad.log

# A grade's abstract equals the released one outside the obstructions: outline, pins and
# their order. Each damaged copy must fail on the message that its first line expects.
RELEASED_ABSTRACT := views/sfb.lef
ABSTRACT_BAD = $(CHECKS)/abstract_bad
# An outline of its own keeps only the edges, layers and order of 1.3's pins.
ABSTRACT_MODE = $(if $(filter compact,$(GRADE)),--edges)
ABSTRACT_DAMAGE = $(if $(filter compact,$(GRADE)),tests/cases/abstract_edges_bad,tests/cases/abstract_bad)

.PHONY: check-abstract check-abstract-bad

check-abstract:
	@mkdir -p $(CHECKS)
	python3 scripts/compare_abstract.py $(BUILD)/views/sfb.lef $(RELEASED_ABSTRACT) $(ABSTRACT_MODE) > $(CHECKS)/abstract.log 2>&1; \
	  status=$$?; $(call expect_pass,abstract,$(CHECKS)/abstract.log)

check-abstract-bad:
	@mkdir -p $(ABSTRACT_BAD)
	@for damage in $(ABSTRACT_DAMAGE)/*.sed; do \
	  name=$(ABSTRACT_BAD)/$$(basename $$damage .sed); \
	  sed -f $$damage $(BUILD)/views/sfb.lef > $$name.lef; \
	  cmp -s $$name.lef $(BUILD)/views/sfb.lef && { echo "$$damage changed nothing"; exit 1; }; \
	  python3 scripts/compare_abstract.py $$name.lef $(RELEASED_ABSTRACT) $(ABSTRACT_MODE) > $$name.log 2>&1; \
	  status=$$?; { $(call expect_fail,abstract,$$name.log); } || exit 1; \
	  grep -qE "$$(sed -n 's/^# expect: //p' $$damage)" $$name.log || { echo "abstract missed $$damage"; exit 1; }; \
	done

# The sign-off command's own coverage check, run on its own.
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(COVERAGE_DIR) -j $(CHECK_THREADS) -v

# power by class from the sign-off command's own per-instance table, against its report
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_DEF ?= $(ROUTED).def
POWER_BAD = $(CHECKS)/power_bad

.PHONY: power-classes power-classes-bad

power-classes:
	@mkdir -p $(CHECKS)
	python3 scripts/power_classes.py $(SIGNOFF_OUT) --def $(POWER_DEF) --config $(SIGNOFF_CONFIG) --csv $(CHECKS)/power_classes.csv \
	  > $(CHECKS)/power_classes.log 2>&1; \
	  status=$$?; sed -n '/^=/,/^$$/p' $(CHECKS)/power_classes.log; $(call expect_pass,power_classes,$(CHECKS)/power_classes.log)

# Each damage of the run's table must fail, on the message its first line expects.
power-classes-bad:
	@mkdir -p $(POWER_BAD)/power
	cp $(SIGNOFF_OUT)/report.json $(POWER_BAD)/report.json
	@for damage in tests/cases/power_classes/*.sed; do \
	  log=$(POWER_BAD)/$$(basename $$damage .sed).log; \
	  sed -f $$damage $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv; \
	  python3 scripts/power_classes.py $(POWER_BAD) --def $(POWER_DEF) --config $(SIGNOFF_CONFIG) > $$log 2>&1; \
	  status=$$?; { $(call expect_fail,power_classes,$$log); } || exit 1; \
	  grep -qE "$$(sed -n 's/^# expect: //p' $$damage)" $$log || { echo "power_classes missed $$damage"; exit 1; }; \
	done

# Power by unit, each cell without a unit's name given the unit that its outputs reach, and
# the clock and data activity of every register group and SRAM, from the same run
POWER_UNITS_BAD = $(CHECKS)/power_units_bad
.PHONY: power-units power-units-bad activity-groups activity-groups-bad
power-units:
	@mkdir -p $(CHECKS)
	python3 scripts/power_units.py $(SIGNOFF_OUT) --netlist $(POWER_DEF:.def=.v) > $(CHECKS)/power_units.log 2>&1; \
	  status=$$?; sed -n '/^unit/,/^total/p' $(CHECKS)/power_units.log; $(call expect_pass,power_units,$(CHECKS)/power_units.log)

power-units-bad:
	@mkdir -p $(POWER_UNITS_BAD)/power
	@for damage in tests/cases/power_units/*.sed; do \
	  log=$(POWER_UNITS_BAD)/$$(basename $$damage .sed).log; \
	  sed -f $$damage $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_UNITS_BAD)/power/instances.tsv; \
	  python3 scripts/power_units.py $(POWER_UNITS_BAD) --netlist $(POWER_DEF:.def=.v) > $$log 2>&1; \
	  status=$$?; { $(call expect_fail,power_units,$$log); } || exit 1; \
	  grep -qE "$$(sed -n 's/^# expect: //p' $$damage)" $$log || { echo "power_units missed $$damage"; exit 1; }; \
	done

activity-groups:
	@mkdir -p $(CHECKS)
	python3 scripts/activity_groups.py $(SIGNOFF_OUT) --tsv $(CHECKS)/activity_groups.tsv $(ACTIVITY_RULES) > $(CHECKS)/activity_groups.log 2>&1; \
	  status=$$?; sed -n '/^= SRAMs/,/^$$/p' $(CHECKS)/activity_groups.log; [ $$status -eq 0 ] || { grep FAIL $(CHECKS)/activity_groups.log; exit 1; }

# The low-power block's SRAMs are gated by their chip enables, so each clock pin must rise in
# its chip-enable cycles alone.
ACTIVITY_RULES = $(if $(filter lp,$(GRADE)),--gated-srams)
ACTIVITY_BAD = $(CHECKS)/activity_bad
activity-groups-bad:
	@mkdir -p $(ACTIVITY_BAD)/activity $(ACTIVITY_BAD)/power
	cp $(SIGNOFF_OUT)/power/instances.tsv $(ACTIVITY_BAD)/power/
	@for damage in tests/cases/activity_groups/$(if $(ACTIVITY_RULES),*,unparsed).sed; do \
	  log=$(ACTIVITY_BAD)/$$(basename $$damage .sed).log; \
	  sed -f $$damage $(SIGNOFF_OUT)/activity/activity.tcl > $(ACTIVITY_BAD)/activity/activity.tcl; \
	  ! python3 scripts/activity_groups.py $(ACTIVITY_BAD) $(ACTIVITY_RULES) > $$log 2>&1 || { echo "activity_groups passed $$damage"; exit 1; }; \
	  grep -q '^activity_groups FAIL: .*'"$$(sed -n 's/^# expect: //p' $$damage)" $$log || { echo "activity_groups missed $$damage"; exit 1; }; \
	  echo "activity_groups failed on $$damage, as expected"; \
	done

# spare-cell clusters of release 1.2: their contents, tie nets and reach
SPARE_DEF ?= $(BUILD)/spares_repair.def
SPARE_BAD = $(CHECKS)/spare_reach_bad

.PHONY: spare-reach spare-reach-bad scan-chains-spare-bad spare-mapping spare-mapping-bad

spare-reach:
	@mkdir -p $(CHECKS)
	python3 scripts/spare_reach.py $(SPARE_DEF) --lef $(CELL_LEFS) --map $(CHECKS)/spare_reach.map > $(CHECKS)/spare_reach.log 2>&1; \
	  status=$$?; grep -E '^(reach|clusters|spare cells)' $(CHECKS)/spare_reach.log; \
	  $(call expect_pass,spare_reach,$(CHECKS)/spare_reach.log)

# The damaged copy leaves out the datapath clusters of the output stage, moves one spare's
# input to a live net and takes one cell kind out of a cluster, and the check must name each.
spare-reach-bad:
	@mkdir -p $(SPARE_BAD)
	python3 tests/cases/spare_reach/damage.py $(SPARE_DEF) $(SPARE_BAD)/damaged.def $(SPARE_BAD)/expected.txt \
	  --lef $(CELL_LEFS)
	python3 scripts/spare_reach.py $(SPARE_BAD)/damaged.def --lef $(CELL_LEFS) > $(SPARE_BAD)/check.log 2>&1; \
	  status=$$?; $(call expect_fail,spare_reach,$(SPARE_BAD)/check.log)
	@while read -r pattern; do \
	  grep -qE "$$pattern" $(SPARE_BAD)/check.log || { echo "spare_reach missed $$pattern"; exit 1; }; \
	done < $(SPARE_BAD)/expected.txt

# 1.1's netlist patch mapped onto the spares, cell by cell; without the second NOR4 of each
# control cluster the address decode must find no spare. A grade has the 1.1 function in its
# own logic, so the patch is read from 1.2's final layout and its points are found in the
# grade's by the signals on its nets. There the two NOR4 gates may aim at different clusters,
# so the bad input leaves out every control cluster's NOR4. A patch flop takes only a spare
# flop on its own clock, so without the core_clk spare flops the synchronizer must find none,
# though reg_clk spare flops stand by it.
SPARE_PATCH_FROM = $(if $(GRADE),--patch-from build/sfb/spares_repair.def)
SPARE_MAPPING_DROP = $(if $(GRADE),spare12_c*_nor4_*,spare12_c*_nor4_1)

spare-mapping:
	@mkdir -p $(CHECKS)
	python3 scripts/spare_mapping.py --def $(SPARE_DEF) $(SPARE_PATCH_FROM) --lef $(CELL_LEFS) > $(CHECKS)/spare_mapping.log 2>&1; \
	  status=$$?; $(call expect_pass,spare_mapping,$(CHECKS)/spare_mapping.log)

spare-mapping-bad:
	@mkdir -p $(CHECKS)
	python3 scripts/spare_mapping.py --def $(SPARE_DEF) $(SPARE_PATCH_FROM) --lef $(CELL_LEFS) --drop '$(SPARE_MAPPING_DROP)' \
	  > $(CHECKS)/spare_mapping_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,spare_mapping,$(CHECKS)/spare_mapping_bad.log)
	grep -q '^eco11_address_high_[ab]_gate .* none ' $(CHECKS)/spare_mapping_bad.log
	python3 scripts/spare_mapping.py --def $(SPARE_DEF) $(SPARE_PATCH_FROM) --lef $(CELL_LEFS) --drop-clock core_clk \
	  > $(CHECKS)/spare_mapping_clock_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,spare_mapping,$(CHECKS)/spare_mapping_clock_bad.log)
	grep -q '^u_core_access.u_offset_binary_sync.stage_q.1.* none within reach' $(CHECKS)/spare_mapping_clock_bad.log

# The spares after a metal-only change that took the spares of SPARE_USED into use (one
# instance name a line, perhaps with the function that it serves). Those are live logic,
# every other spare is judged as in release 1.2, and reach is judged kind by kind on the
# spares left.
SPARE_USED ?= $(BUILD)/reports/events_used.txt
SPARE_REFERENCE ?= $(BUILD)/spares_repair.def
SPARE_RESERVE_RST ?= $(CHECKS)/spare_reserve.rst
SPARE_USED_BAD = $(CHECKS)/spare_used_bad

.PHONY: spare-reach-used spare-reach-used-bad spare-mapping-used spare-mapping-used-bad spare-reserve spare-reserve-bad \
        spare-used-damage

spare-reach-used:
	@mkdir -p $(CHECKS)
	python3 scripts/spare_reach.py $(SPARE_DEF) --used $(SPARE_USED) --lef $(CELL_LEFS) --map $(CHECKS)/spare_reach_used.map \
	  > $(CHECKS)/spare_reach_used.log 2>&1; \
	  status=$$?; grep -E '^(reach|clusters|spare cells|used spares)' $(CHECKS)/spare_reach_used.log; \
	  $(call expect_pass,spare_reach,$(CHECKS)/spare_reach_used.log)

# Damaged copies of the used list: a rewired spare left out, a spare listed that is still
# tied, and names that are no spare cells. A damaged copy of the DEF takes every spare of one
# control-only kind into use, listed as such, so that reach by kind must fail. Each list
# carries the lines it expects. They are written afresh on every run, since a file rule on
# the DEF could start the layout flow.
spare-used-damage:
	@mkdir -p $(SPARE_USED_BAD)
	python3 tests/cases/spare_used/damage.py $(SPARE_DEF) $(SPARE_USED) $(SPARE_USED_BAD) --lef $(CELL_LEFS)
	python3 tests/cases/spare_used/use_kind.py $(SPARE_DEF) $(SPARE_USED) $(SPARE_USED_BAD)/kind.def \
	  $(SPARE_USED_BAD)/kind.txt --lef $(CELL_LEFS)

spare-reach-used-bad: spare-used-damage
	@for damage in missing tied foreign kind; do \
	  list=$(SPARE_USED_BAD)/$$damage.txt; log=$(SPARE_USED_BAD)/reach_$$damage.log; def=$(SPARE_DEF); \
	  if [ $$damage = kind ]; then def=$(SPARE_USED_BAD)/kind.def; fi; \
	  python3 scripts/spare_reach.py $$def --used $$list --lef $(CELL_LEFS) > $$log 2>&1; \
	  status=$$?; { $(call expect_fail,spare_reach,$$log); } || exit 1; \
	  sed -n 's/^# expect: //p' $$list | while IFS= read -r pattern; do \
	    grep -qE "$$pattern" $$log || { echo "spare_reach missed $$pattern on $$damage.txt"; exit 1; }; \
	  done || exit 1; \
	done

spare-mapping-used:
	@mkdir -p $(CHECKS)
	python3 scripts/spare_mapping.py --def $(SPARE_DEF) --used $(SPARE_USED) --reference $(SPARE_REFERENCE) --lef $(CELL_LEFS) \
	  > $(CHECKS)/spare_mapping_used.log 2>&1; \
	  status=$$?; $(call expect_pass,spare_mapping,$(CHECKS)/spare_mapping_used.log)

# Without the NOR4s of the register port's cluster the address decode must find no spare,
# and names that are no spare cells must fail the mapping too.
spare-mapping-used-bad: spare-used-damage
	python3 scripts/spare_mapping.py --def $(SPARE_DEF) --used $(SPARE_USED) --reference $(SPARE_REFERENCE) --lef $(CELL_LEFS) \
	  --drop 'spare12_c003_nor4_*' > $(SPARE_USED_BAD)/mapping_drop.log 2>&1; \
	  status=$$?; $(call expect_fail,spare_mapping,$(SPARE_USED_BAD)/mapping_drop.log)
	grep -q '^eco11_address_high_a_gate .* none ' $(SPARE_USED_BAD)/mapping_drop.log
	grep -q '^eco11_address_high_b_gate .* none ' $(SPARE_USED_BAD)/mapping_drop.log
	python3 scripts/spare_mapping.py --def $(SPARE_DEF) --used $(SPARE_USED_BAD)/foreign.txt --reference $(SPARE_REFERENCE) \
	  --lef $(CELL_LEFS) > $(SPARE_USED_BAD)/mapping_foreign.log 2>&1; \
	  status=$$?; $(call expect_fail,spare_mapping,$(SPARE_USED_BAD)/mapping_foreign.log)
	grep -q '^fault used list names spare12_[cd][0-9]*_nor4_9, which is no cell of the DEF$$' $(SPARE_USED_BAD)/mapping_foreign.log

# the spares left in each cluster, as RST tables
spare-reserve:
	@mkdir -p $(CHECKS) $(dir $(SPARE_RESERVE_RST))
	python3 scripts/spare_reserve.py --def $(SPARE_DEF) --used $(SPARE_USED) --lef $(CELL_LEFS) --rst $(SPARE_RESERVE_RST) \
	  > $(CHECKS)/spare_reserve.log 2>&1; \
	  status=$$?; grep -E '^(cluster|no) ' $(CHECKS)/spare_reserve.log; $(call expect_pass,spare_reserve,$(CHECKS)/spare_reserve.log)

spare-reserve-bad: spare-used-damage
	python3 scripts/spare_reserve.py --def $(SPARE_DEF) --used $(SPARE_USED_BAD)/tied.txt --lef $(CELL_LEFS) \
	  --rst $(SPARE_USED_BAD)/reserve.rst > $(SPARE_USED_BAD)/reserve.log 2>&1; \
	  status=$$?; $(call expect_fail,spare_reserve,$(SPARE_USED_BAD)/reserve.log)
	grep -q 'is listed as used, but every input is still on the cluster.s tie nets$$' $(SPARE_USED_BAD)/reserve.log

# the table of the spares that 1.3 used, with the point each serves; a list that names a
# cell that is no spare must fail it
USED_SPARES_RST ?= $(CHECKS)/used_spares.rst
.PHONY: used-spares used-spares-bad
used-spares:
	@mkdir -p $(CHECKS)
	python3 scripts/used_spares.py --def $(SPARE_DEF) --lef $(CELL_LEFS) --used $(SPARE_USED) --rst $(USED_SPARES_RST) \
	  > $(CHECKS)/used_spares.log 2>&1; \
	  status=$$?; $(call expect_pass,used_spares,$(CHECKS)/used_spares.log)

used-spares-bad:
	@mkdir -p $(SPARE_USED_BAD)
	{ cat $(SPARE_USED); echo '_35521_ NOR2'; } > $(SPARE_USED_BAD)/table_foreign.txt
	python3 scripts/used_spares.py --def $(SPARE_DEF) --lef $(CELL_LEFS) --used $(SPARE_USED_BAD)/table_foreign.txt \
	  --rst $(SPARE_USED_BAD)/used_spares.rst > $(SPARE_USED_BAD)/used_spares.log 2>&1; \
	  status=$$?; $(call expect_fail,used_spares,$(SPARE_USED_BAD)/used_spares.log)
	grep -q '^fault _35521_ is no spare cell of the DEF$$' $(SPARE_USED_BAD)/used_spares.log

# The wiring comparison of a metal-only step must fail on a touched net left off its list,
# on a moved cell and on a line it cannot read.
WIRING_BEFORE ?= $(BUILD)/spares_repair.def
WIRING_AFTER ?= $(BUILD)/events_patch.def
WIRING_TOUCHED ?= $(BUILD)/reports/events_patch_touched.txt
WIRING_BAD = $(CHECKS)/wiring_bad
.PHONY: wiring-changes-bad
wiring-changes-bad:
	python3 tests/cases/wiring_bad/damage.py $(WIRING_AFTER) $(WIRING_TOUCHED) $(WIRING_BAD)
	! python3 scripts/wiring_changes.py $(WIRING_BEFORE) $(WIRING_AFTER) --lef $(TECH_LEF) --touched $(WIRING_BAD)/short.txt \
	  > $(WIRING_BAD)/short.log 2>&1
	grep -q "^wiring_changes: net $$(cat $(WIRING_BAD)/short.expect) is not listed as touched" $(WIRING_BAD)/short.log
	! python3 scripts/wiring_changes.py $(WIRING_BEFORE) $(WIRING_BAD)/moved.def --lef $(TECH_LEF) --touched $(WIRING_TOUCHED) \
	  > $(WIRING_BAD)/moved.log 2>&1
	grep -q "^component moved: $$(cat $(WIRING_BAD)/moved.expect) " $(WIRING_BAD)/moved.log
	python3 scripts/wiring_changes.py $(WIRING_BEFORE) $(WIRING_BAD)/stray.def --lef $(TECH_LEF) > $(WIRING_BAD)/stray.log 2>&1; \
	  [ $$? -eq 2 ] && grep -q 'unparsed line in COMPONENTS' $(WIRING_BAD)/stray.log
	@echo "wiring_changes failed on a net left off the list, a moved cell and an unread line, as expected"

# The worked timing case of a bit fix through a datapath spare, on sign-off's SS extraction of
# the final block; it changes nothing that it reads. The timer must first give the worst setup
# slack that runs/signoff.csv records for the level, so the other level's constraints must
# stop it.
SPARE_CASE_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_LEVEL = $(basename $(notdir $(SIGNOFF_CONFIG)))
SPARE_CASE_WORST = $(shell awk -F, '$$1 == "$(SIGNOFF_LEVEL)" && $$2 == "setup_slack_ns" { print $$3 * 1000 }' runs/signoff.csv)
SPARE_CASE_RUN = ODB=$(SPARE_DEF:.def=.odb) SPEF=$(SPARE_CASE_SPEF) SIGNOFF_WORST_PS=$(SPARE_CASE_WORST) \
  $(OPENROAD) -no_init -exit -threads 4 scripts/spare_timing_case.tcl
# The compact outline has 1.3's clocks, so the grade's constraints stand in as the other level's.
SPARE_CASE_OTHER_SDC = $(if $(filter 1536,$(GRADE)),$(RELEASE_FUNC_SDC),constraints/sfb_1536/func.sdc)
.PHONY: spare-timing-case spare-timing-case-bad
spare-timing-case:
	@mkdir -p $(CHECKS)
	SDC_FILE=$(FUNC_SDC) $(SPARE_CASE_RUN) > $(CHECKS)/spare_timing_case.log 2>&1 || { tail -20 $(CHECKS)/spare_timing_case.log; exit 1; }
	sed -n '/^figure /,$$p' $(CHECKS)/spare_timing_case.log

spare-timing-case-bad:
	@mkdir -p $(CHECKS)
	! SDC_FILE=$(SPARE_CASE_OTHER_SDC) $(SPARE_CASE_RUN) > $(CHECKS)/spare_timing_case_bad.log 2>&1
	grep -q "the timer does not reproduce sign-off's worst setup slack" $(CHECKS)/spare_timing_case_bad.log
	@echo "spare_timing_case stopped on the other level's constraints, as expected"

# scan_en from its port to every scan enable pin within one tester period, on sign-off's SS
# extraction of the final block; a 2.5 ns tester clock must fail it.
SCAN_ENABLE_RUN = DEF=$(ROUTED).def SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef SDC_FILE=$(SHIFT_SDC) \
  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/scan_enable.tcl
.PHONY: scan-enable scan-enable-bad
scan-enable:
	@mkdir -p $(CHECKS)
	$(SCAN_ENABLE_RUN) > $(CHECKS)/scan_enable.log 2>&1; \
	  status=$$?; grep '^scan_enable: ' $(CHECKS)/scan_enable.log; $(call expect_pass,scan_enable,$(CHECKS)/scan_enable.log)

scan-enable-bad:
	@mkdir -p $(CHECKS)
	DAMAGE=tests/cases/scan_enable/fast_tester.tcl $(SCAN_ENABLE_RUN) > $(CHECKS)/scan_enable_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,scan_enable,$(CHECKS)/scan_enable_bad.log)

# Lead of each SRAM clock pin over core_clk's mean arrival at FF, on sign-off's FF extraction
# of the final block; 20 ps more on DL0's clock wire must fail it.
SRAM_LEAD_RUN = DEF=$(ROUTED).def SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef SDC_FILE=$(FUNC_SDC) \
  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/sram_clock_lead.tcl
.PHONY: sram-clock-lead sram-clock-lead-bad
sram-clock-lead:
	@mkdir -p $(CHECKS)
	$(SRAM_LEAD_RUN) > $(CHECKS)/sram_clock_lead.log 2>&1; \
	  status=$$?; grep '^sram_clock_lead: ' $(CHECKS)/sram_clock_lead.log; $(call expect_pass,sram_clock_lead,$(CHECKS)/sram_clock_lead.log)

sram-clock-lead-bad:
	@mkdir -p $(CHECKS)
	DAMAGE=tests/cases/sram_clock_lead/late_pin.tcl $(SRAM_LEAD_RUN) > $(CHECKS)/sram_clock_lead_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,sram_clock_lead,$(CHECKS)/sram_clock_lead_bad.log)

include tools/checks.mk

# The testbench patches are held to the released testbench that each applies to
# (scripts/bench_patch.py): the reset cases' patch and the start-state stops' patch to added
# lines outside the released blocks but the program loop and next_program, and the race
# patches of the 1.3 and 1.1 copies to the lines listed in the check's own file.
BENCH13 := $(CHECKS)/bench13
BENCH41 := $(CHECKS)/bench41
BENCH42 := $(CHECKS)/bench42
BENCH11 := $(CHECKS)/bench11
.PHONY: check-bench-patch check-bench-patch-bad
$(BENCH13)/tb/sfb_tb.sv: tb/sfb_tb.sv $(ECO13_RELEASED_PATCHES)
	rm -rf $(BENCH13) && mkdir -p $(BENCH13)
	cp -r rtl tb $(BENCH13)/
	for patch in $(ECO13_RELEASED_PATCHES); do patch -s -d $(BENCH13) -p1 -F 0 --no-backup-if-mismatch < $$patch || exit 1; done

$(BENCH41)/tb/sfb_tb.sv: $(BENCH13)/tb/sfb_tb.sv $(BENCH_PATCH)
	rm -rf $(BENCH41) && mkdir -p $(BENCH41)/tb
	cp $< $@.new && patch -s $@.new -F 0 --no-backup-if-mismatch < $(BENCH_PATCH) && mv $@.new $@

$(BENCH42)/tb/sfb_tb.sv: $(BENCH41)/tb/sfb_tb.sv $(RACE_PATCH)
	rm -rf $(BENCH42) && mkdir -p $(BENCH42)/tb
	cp $< $@.new && patch -s $@.new -F 0 --no-backup-if-mismatch < $(RACE_PATCH) && mv $@.new $@

$(BENCH11)/tb/sfb_tb.sv: tb/sfb_tb.sv $(ECO_PATCHES)
	rm -rf $(BENCH11) && mkdir -p $(BENCH11)
	cp -r rtl tb $(BENCH11)/
	for patch in $(ECO_PATCHES); do patch -s -d $(BENCH11) -p1 -F 0 --no-backup-if-mismatch < $$patch || exit 1; done

check-bench-patch: $(BENCH13)/tb/sfb_tb.sv $(BENCH41)/tb/sfb_tb.sv $(BENCH42)/tb/sfb_tb.sv $(BENCH11)/tb/sfb_tb.sv
	python3 scripts/bench_patch.py --kind added $(BENCH_PATCH) $(BENCH13)/tb/sfb_tb.sv > $(CHECKS)/bench_patch.log 2>&1; \
	  status=$$?; $(call expect_pass,bench_patch,$(CHECKS)/bench_patch.log)
	python3 scripts/bench_patch.py --kind added $(START_STOP_PATCH) $(BENCH42)/tb/sfb_tb.sv > $(CHECKS)/bench_patch_start.log 2>&1; \
	  status=$$?; $(call expect_pass,bench_patch,$(CHECKS)/bench_patch_start.log)
	python3 scripts/bench_patch.py --kind race $(RACE_PATCH) $(BENCH41)/tb/sfb_tb.sv > $(CHECKS)/bench_patch_race.log 2>&1; \
	  status=$$?; $(call expect_pass,bench_patch,$(CHECKS)/bench_patch_race.log)
	python3 scripts/bench_patch.py --kind race $(ECO11_RACE_PATCH) $(BENCH11)/tb/sfb_tb.sv > $(CHECKS)/bench_patch_race11.log 2>&1; \
	  status=$$?; $(call expect_pass,bench_patch,$(CHECKS)/bench_patch_race11.log)

check-bench-patch-bad: $(BENCH13)/tb/sfb_tb.sv $(BENCH41)/tb/sfb_tb.sv
	python3 scripts/bench_patch.py --kind added tests/cases/bench_patch_bad/changed_line.patch $(BENCH13)/tb/sfb_tb.sv \
	  > $(CHECKS)/bench_patch_changed.log 2>&1; status=$$?; $(call expect_fail,bench_patch,$(CHECKS)/bench_patch_changed.log)
	grep -q '^old line [0-9]* removed or changed (task core_reset): ' $(CHECKS)/bench_patch_changed.log
	python3 scripts/bench_patch.py --kind added tests/cases/bench_patch_bad/inside_task.patch $(BENCH13)/tb/sfb_tb.sv \
	  > $(CHECKS)/bench_patch_inside.log 2>&1; status=$$?; $(call expect_fail,bench_patch,$(CHECKS)/bench_patch_inside.log)
	grep -q '^line added inside task reg_reset ' $(CHECKS)/bench_patch_inside.log
	python3 scripts/bench_patch.py --kind race tests/cases/bench_patch_bad/race_other_line.patch $(BENCH41)/tb/sfb_tb.sv \
	  > $(CHECKS)/bench_patch_other_line.log 2>&1; status=$$?; $(call expect_fail,bench_patch,$(CHECKS)/bench_patch_other_line.log)
	grep -q '^always @(negedge core_clk): line removed or changed at old line [0-9]* not on the race list: #0.01;' \
	  $(CHECKS)/bench_patch_other_line.log
	python3 scripts/bench_patch.py --kind race tests/cases/bench_patch_bad/race_restore.patch $(BENCH41)/tb/sfb_tb.sv \
	  > $(CHECKS)/bench_patch_restore.log 2>&1; status=$$?; $(call expect_fail,bench_patch,$(CHECKS)/bench_patch_restore.log)
	grep -q '^always @(negedge core_clk): line added after old line [0-9]* not on the race list: tf_valid = held;' \
	  $(CHECKS)/bench_patch_restore.log
	python3 scripts/bench_patch.py --kind added tests/cases/bench_patch_bad/restore_block.patch $(BENCH41)/tb/sfb_tb.sv \
	  > $(CHECKS)/bench_patch_block.log 2>&1; status=$$?; $(call expect_fail,bench_patch,$(CHECKS)/bench_patch_block.log)
	grep -q '^line added that drives tf_valid or tf_ready (module): tf_valid = !tf_valid;' $(CHECKS)/bench_patch_block.log
