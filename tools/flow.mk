# Tool steps of the flow: gatesyn for synthesis, laypnr for place and route, eqcheck for
# equivalence. The Makefile gives BUILD, THREADS, RTL_FILES and the stamp of each stage.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(LAYPNR) -version 2>&1; $(EQCHECK) --version 2>&1)

LAYOUT_HOOKS := tools/layout_hooks.tcl
ECO_HOOKS := tools/eco_hooks.tcl
LAYOUT_ENV = THREADS=$(THREADS) BUILD_DIR=$(BUILD) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.PHONY: check-flow-bad check-route-bad eqcheck

# synthesis
$(BUILD)/synth.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports $(BUILD)/synth_stages
	THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) NETLIST=$@.new \
	STAGES_DIR=$(BUILD)/synth_stages REPORTS_DIR=$(BUILD)/reports \
	$(GATESYN) tools/synthesis.tcl > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-040|SDC-00' $(BUILD)/logs/synth.log || true
	@if grep -q 'SDC-002' $(BUILD)/logs/synth.log; then echo 'synthesis: a constraint could not be applied'; exit 1; fi
	mv $@.new $@

# synthesis of the 1.1 RTL, for the equivalence of the patched block
$(ECO_BUILD)/synth.v: $(ECO_SOURCES)/applied tools/synthesis.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/synth_stages
	THREADS=$(THREADS) RTL_FILES="$(RTL11_FILES)" SDC_FILE=$(RELEASE_FUNC_SDC) NETLIST=$@.new \
	STAGES_DIR=$(ECO_BUILD)/synth_stages REPORTS_DIR=$(ECO_BUILD)/reports \
	$(GATESYN) tools/synthesis.tcl > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }
	@if grep -q 'SDC-002' $(ECO_BUILD)/logs/synth.log; then echo 'synthesis: a constraint could not be applied'; exit 1; fi
	mv $@.new $@

# synthesis of the 1.3 RTL, for the proof of the metal-only patch
$(ECO13_BUILD)/synth.v: $(ECO13_SOURCES)/applied tools/synthesis.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(ECO13_BUILD)/logs $(ECO13_BUILD)/reports $(ECO13_BUILD)/synth_stages
	THREADS=$(THREADS) RTL_FILES="$(RTL13_FILES)" SDC_FILE=$(RELEASE_FUNC_SDC) NETLIST=$@.new \
	STAGES_DIR=$(ECO13_BUILD)/synth_stages REPORTS_DIR=$(ECO13_BUILD)/reports \
	$(GATESYN) tools/synthesis.tcl > $(ECO13_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO13_BUILD)/logs/synth.log; exit 1; }
	@if grep -q 'SDC-002' $(ECO13_BUILD)/logs/synth.log; then echo 'synthesis: a constraint could not be applied'; exit 1; fi
	mv $@.new $@

# layout stages
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(LAYOUT_ENV) NETLIST=$(BUILD)/synth.v $(LAYPNR) -exit flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/floorplan.log; exit 1; }

$(BUILD)/pdn.odb $(BUILD)/scan_swap.odb $(BUILD)/place_global.odb $(BUILD)/scan_stitch.odb $(BUILD)/place_detail.odb \
  $(BUILD)/cts.odb $(BUILD)/route_global.odb $(BUILD)/route_detail.odb $(BUILD)/eco.odb: $(BUILD)/%.odb: $(BUILD)/stamps/%.sha
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/$*.tcl > $(BUILD)/logs/$*.log 2>&1 || { tail -30 $(BUILD)/logs/$*.log; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(BUILD)/logs/$*.log || true

# DEF and netlist of a stage before routing, for the power estimate
$(BUILD)/estimate/%.def: $(BUILD)/%.odb flow/export.tcl
	$(LAYOUT_ENV) STAGE=$* $(LAYPNR) -exit flow/export.tcl > $(BUILD)/logs/export_$*.log 2>&1 || { tail -30 $(BUILD)/logs/export_$*.log; exit 1; }

# ECO stages on the frozen 1.0 layout
$(BUILD)/eco_patch.odb: $(BUILD)/stamps/eco_patch.sha
	$(LAYOUT_ENV) ECO_HOOKS=$(ECO_HOOKS) ECO_PATCH=$(ECO_NETLIST_PATCH) $(LAYPNR) -exit flow/eco_patch.tcl \
	  > $(BUILD)/logs/eco_patch.log 2>&1 || { tail -30 $(BUILD)/logs/eco_patch.log; exit 1; }
	@grep -E '^eco: [0-9]+ cells added' $(BUILD)/logs/eco_patch.log

$(BUILD)/eco_repair.odb: $(BUILD)/stamps/eco_repair.sha
	$(LAYOUT_ENV) ECO_HOOKS=$(ECO_HOOKS) SIGNOFF_PARASITICS=$(PATCH_PARASITICS) $(LAYPNR) -exit flow/eco_repair.tcl \
	  > $(BUILD)/logs/eco_repair.log 2>&1 || { tail -30 $(BUILD)/logs/eco_repair.log; exit 1; }
	@grep -E '^eco: ([0-9]+ cells added|to repair|nothing)' $(BUILD)/logs/eco_repair.log

# spare cells of 1.2 on the frozen 1.1 layout (on the grade, on its ECO stage's), and their repair
$(BUILD)/spares.odb: $(BUILD)/stamps/spares.sha
	$(LAYOUT_ENV) ECO_HOOKS=$(ECO_HOOKS) SPARE_PLAN=$(SPARE_PLAN) SPARES_START=$(SPARES_START) $(LAYPNR) -exit flow/spares.tcl \
	  > $(BUILD)/logs/spares.log 2>&1 || { tail -30 $(BUILD)/logs/spares.log; exit 1; }
	@grep -E '^(spares: [0-9]+ spare cells|eco: [0-9]+ cells added)' $(BUILD)/logs/spares.log

$(BUILD)/spares_repair.odb: $(BUILD)/stamps/spares_repair.sha
	$(LAYOUT_ENV) ECO_HOOKS=$(ECO_HOOKS) SIGNOFF_PARASITICS=$(SPARES_PARASITICS) $(LAYPNR) -exit flow/spares_repair.tcl \
	  > $(BUILD)/logs/spares_repair.log 2>&1 || { tail -30 $(BUILD)/logs/spares_repair.log; exit 1; }
	@grep -E '^eco: ([0-9]+ cells added|to repair|nothing)' $(BUILD)/logs/spares_repair.log

# Metal-only steps of 1.3 on the 1.2 layout: a netlist patch on spares before routing; the
# touched nets routed with every other net held and spliced into the patched DEF; the wiring
# compared with the DEF before the step; and the result read back and checked. The database
# is written last, so a step that fails leaves none to be taken as up to date.
define metal_route_steps
	if [ -s $(BUILD)/reports/$(1)_touched.txt ]; then \
	  $(LAYOUT_ENV) PATCHED_DEF=$(BUILD)/$(1)_logic.def TOUCHED_NETS=$(BUILD)/reports/$(1)_touched.txt \
	    ROUTED_DEF=$(BUILD)/$(1)_scratch.def $(LAYPNR) -exit flow/metal_route.tcl > $(BUILD)/logs/$(1)_route.log 2>&1 \
	    || { tail -30 $(BUILD)/logs/$(1)_route.log; exit 1; }; \
	  python3 scripts/splice_nets.py --nets $(BUILD)/reports/$(1)_touched.txt --routed $(BUILD)/$(1)_scratch.def \
	    --into $(BUILD)/$(1)_logic.def --out $(BUILD)/$(1).def; \
	else cp $(BUILD)/$(1)_logic.def $(BUILD)/$(1).def; fi
	python3 scripts/wiring_changes.py $(2) $(BUILD)/$(1).def --lef $(TECH_LEF) --touched $(BUILD)/reports/$(1)_touched.txt \
	  > $(BUILD)/reports/$(1)_wiring.txt || { tail -30 $(BUILD)/reports/$(1)_wiring.txt; exit 1; }
	@grep -E '^(components|nets|masks)' $(BUILD)/reports/$(1)_wiring.txt
	$(LAYOUT_ENV) METAL_STAGE=$(1) $(LAYPNR) -exit flow/metal_check.tcl > $(BUILD)/logs/$(1)_check.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(1)_check.log; exit 1; }
endef

$(BUILD)/events_patch_logic.odb: $(BUILD)/stamps/events_patch_logic.sha
	$(LAYOUT_ENV) METAL_STAGE=events_patch METAL_START=spares_repair METAL_PATCH=$(METAL_PATCH) $(LAYPNR) -exit flow/metal_patch.tcl \
	  > $(BUILD)/logs/events_patch_logic.log 2>&1 || { tail -30 $(BUILD)/logs/events_patch_logic.log; exit 1; }
	@grep -E '^(metal patch|eco): [0-9]+ ' $(BUILD)/logs/events_patch_logic.log

$(BUILD)/events_patch.odb: $(BUILD)/stamps/events_patch.sha
	$(call metal_route_steps,events_patch,$(SPARES_FINAL).def)

$(BUILD)/events_findings.done: $(BUILD)/stamps/events_findings.sha
	$(LAYOUT_ENV) SIGNOFF_PARASITICS=$(EVENTS_PARASITICS) $(LAYPNR) -exit flow/events_findings.tcl \
	  > $(BUILD)/logs/events_findings.log 2>&1 || { tail -30 $(BUILD)/logs/events_findings.log; exit 1; }
	@grep -E '^(setup|hold|metal repair)' $(BUILD)/logs/events_findings.log
	touch $@

$(BUILD)/events_repair_logic.odb: $(BUILD)/stamps/events_repair_logic.sha
	$(LAYOUT_ENV) METAL_STAGE=events_repair METAL_START=events_patch METAL_PATCH=$(BUILD)/events_repair_patch.tcl \
	  $(LAYPNR) -exit flow/metal_patch.tcl > $(BUILD)/logs/events_repair_logic.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/events_repair_logic.log; exit 1; }
	@grep -E '^(metal patch|eco): [0-9]+ ' $(BUILD)/logs/events_repair_logic.log

$(BUILD)/events_repair.odb: $(BUILD)/stamps/events_repair.sha
	$(call metal_route_steps,events_repair,$(BUILD)/events_patch.def)

# The patch procedures must stop on a spare flop off its anchor's leaf and on a spare taken
# twice; each case runs on 1.2's final database in a folder of its own.
METAL_BAD := $(BUILD)/metal_patch_bad
.PHONY: metal-patch-bad
metal-patch-bad: $(SPARES_FINAL).odb
	rm -rf $(METAL_BAD) && mkdir -p $(METAL_BAD)/reports
	ln -s $(realpath $(SPARES_FINAL).odb) $(METAL_BAD)/spares_repair.odb
	! $(LAYOUT_ENV) BUILD_DIR=$(METAL_BAD) METAL_STAGE=bad METAL_START=spares_repair \
	  METAL_PATCH=tests/cases/metal_patch_bad/other_leaf.tcl $(LAYPNR) -exit flow/metal_patch.tcl > $(METAL_BAD)/other_leaf.log 2>&1
	grep -q 'spare12_d016_sdfh_0 is not on the clock leaf clknet_leaf_145_core_clk' $(METAL_BAD)/other_leaf.log
	! $(LAYOUT_ENV) BUILD_DIR=$(METAL_BAD) METAL_STAGE=bad METAL_START=spares_repair \
	  METAL_PATCH=tests/cases/metal_patch_bad/in_use.tcl $(LAYPNR) -exit flow/metal_patch.tcl > $(METAL_BAD)/in_use.log 2>&1
	grep -qE 'spare12_c001_nand2_1/(A is not on its cluster.s tie nets|Y already drives)' $(METAL_BAD)/in_use.log
	@echo "the metal patch stopped on a spare flop off its anchor's leaf and on a spare taken twice, as expected"

# Trial of the repair's own path, which the release has not needed: with the hold margin
# raised to 25 ps the findings name real endpoints, and the spare buffers that they take are
# applied, routed and judged again in a folder of their own. The release is not touched.
TRIAL := $(BUILD)/repair_trial
.PHONY: events-repair-trial
events-repair-trial: $(BUILD)/events_patch.odb $(EVENTS_PARASITICS)/SS.spef
	rm -rf $(TRIAL) && mkdir -p $(TRIAL)/reports $(TRIAL)/logs
	ln -s $(realpath $(BUILD))/events_patch.odb $(TRIAL)/events_patch.odb
	$(LAYOUT_ENV) BUILD_DIR=$(TRIAL) SIGNOFF_PARASITICS=$(EVENTS_PARASITICS) METAL_HOLD_MARGIN=25 \
	  METAL_REPAIR_PATCH=$(TRIAL)/events_repair_patch.tcl $(LAYPNR) -exit flow/events_findings.tcl \
	  > $(TRIAL)/logs/findings.log 2>&1 || { tail -30 $(TRIAL)/logs/findings.log; exit 1; }
	grep -q '^use_spare ' $(TRIAL)/events_repair_patch.tcl
	$(LAYOUT_ENV) BUILD_DIR=$(TRIAL) METAL_STAGE=events_repair METAL_START=events_patch \
	  METAL_PATCH=$(TRIAL)/events_repair_patch.tcl $(LAYPNR) -exit flow/metal_patch.tcl > $(TRIAL)/logs/patch.log 2>&1 \
	  || { tail -30 $(TRIAL)/logs/patch.log; exit 1; }
	$(MAKE) BUILD=$(TRIAL) trial-route
	$(LAYOUT_ENV) BUILD_DIR=$(TRIAL) METAL_STAGE=events_repair \
	  METAL_REPAIR_PATCH=$(TRIAL)/events_repair_patch.tcl $(LAYPNR) -exit flow/metal_judge.tcl > $(TRIAL)/logs/judge.log 2>&1 \
	  || { tail -30 $(TRIAL)/logs/judge.log; exit 1; }
	grep '^metal judge' $(TRIAL)/logs/judge.log

.PHONY: trial-route
trial-route:
	$(call metal_route_steps,events_repair,$(dir $(BUILD))events_patch.def)

# hand-off views of the final routed block, each corner in a session of its own
$(BUILD)/views/sfb_%.lib: $(ROUTED).odb flow/views.tcl flow/stage.tcl flow/settings.tcl $(GRADE_SETTINGS) $(LAYOUT_HOOKS) $(SDC_FILES)
	@mkdir -p $(BUILD)/logs
	$(LAYOUT_ENV) CORNER=$* FINAL_STAGE=$(notdir $(ROUTED)) $(LAYPNR) -exit flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || { tail -30 $(BUILD)/logs/views_$*.log; exit 1; }

# The router check must fail on a routed layout with a moved cell.
check-route-bad: $(BUILD)/route_detail.odb
	! $(LAYOUT_ENV) DAMAGE=tests/cases/route_bad/damage.tcl \
	  $(LAYPNR) -exit flow/check_routing.tcl > $(BUILD)/logs/check_route_bad.log 2>&1
	grep -q 'router violations remain' $(BUILD)/logs/check_route_bad.log
	@echo "the router check failed on the damaged layout, as expected"

# The stage checks must stop a stage on constraints that match nothing and on an
# unconstrained input.
check-flow-bad: $(BUILD)/place_global.odb
	mkdir -p $(BUILD)/flow_bad && cp $(BUILD)/place_global.odb $(BUILD)/flow_bad/
	! THREADS=$(THREADS) BUILD_DIR=$(BUILD)/flow_bad SDC_FILE=tests/cases/flow_bad/unmatched.sdc \
	  $(LAYPNR) -exit flow/scan_stitch.tcl > $(BUILD)/logs/flow_bad_unmatched.log 2>&1
	grep -q 'do not apply cleanly' $(BUILD)/logs/flow_bad_unmatched.log
	! THREADS=$(THREADS) BUILD_DIR=$(BUILD)/flow_bad SDC_FILE=tests/cases/flow_bad/open_input.sdc \
	  $(LAYPNR) -exit flow/scan_stitch.tcl > $(BUILD)/logs/flow_bad_open_input.log 2>&1
	grep -q 'check_setup is not clean' $(BUILD)/logs/flow_bad_open_input.log
	@echo "the stage checks stopped both faulty runs, as expected"

# equivalence of a stage's netlist with the RTL, by default the stitched one
# Scan is held off with scan_en low, and the scan outputs, which the RTL ties low, are
# left out of both designs.
EQCHECK_STAGE ?= scan_stitch
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQCHECK_RTL ?= $(RTL_FILES)
EQCHECK_HINTS ?= $(BUILD)/synth_stages
EQCHECK_NETLIST ?= $(BUILD)/$(EQCHECK_STAGE).v
eqcheck: $(BUILD)/$(EQCHECK_STAGE).odb
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top sfb $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/reference.v $(EQCHECK_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	grep -q '^ wire \[15:0\] scan_out;' $(EQCHECK_DIR)/in/netlist.v
	cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'sfb'" \
	  "verilog_design2_top: 'sfb'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'reg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 3000" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml

space := $(subst ,, )
comma := ,

# The netlist patch of 1.1 is proved against the 1.1 RTL on the stitched 1.0 netlist, with
# the hints of the 1.1 synthesis. With the 1.0 synthesis's hints, and on the routed netlist
# with the tree and repair in it, eqcheck found no relation between the registers in 12
# minutes (INCONCLUSIVE); sign-off's equiv and rtl checks judge the routed block.
$(BUILD)/eco_patch_logic.odb: $(BUILD)/scan_stitch.odb $(ECO_NETLIST_PATCH) flow/eco_patch.tcl flow/eco_frozen.tcl
	$(LAYOUT_ENV) ECO_PATCH=$(ECO_NETLIST_PATCH) ECO_START=scan_stitch ECO_LOGIC_ONLY=1 $(LAYPNR) -exit flow/eco_patch.tcl \
	  > $(BUILD)/logs/eco_patch_logic.log 2>&1 || { tail -30 $(BUILD)/logs/eco_patch_logic.log; exit 1; }

.PHONY: eqcheck-eco eqcheck-eco-bad
eqcheck-eco: $(BUILD)/eco_patch_logic.odb $(ECO_BUILD)/synth.v
	$(MAKE) eqcheck EQCHECK_STAGE=eco_patch_logic EQCHECK_RTL="$(RTL11_FILES)" EQCHECK_HINTS=$(ECO_BUILD)/synth_stages \
	  EQCHECK_DIR=$(realpath $(BUILD))/eqcheck_eco

# The proof must fail on a patch that leaves the sign bit of lane 2 as it was.
ECO_BAD = $(BUILD)/eco_bad
eqcheck-eco-bad: $(BUILD)/scan_stitch.odb $(ECO_BUILD)/synth.v
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/reports
	sed -f tests/cases/eco_patch_bad/damage.sed $(ECO_NETLIST_PATCH) > $(ECO_BAD)/output_format.tcl
	! cmp -s $(ECO_NETLIST_PATCH) $(ECO_BAD)/output_format.tcl
	cp $(BUILD)/scan_stitch.odb $(ECO_BAD)/
	THREADS=$(THREADS) BUILD_DIR=$(ECO_BAD) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  ECO_PATCH=$(ECO_BAD)/output_format.tcl ECO_START=scan_stitch ECO_LOGIC_ONLY=1 $(LAYPNR) -exit flow/eco_patch.tcl \
	  > $(ECO_BAD)/eco_patch_logic.log 2>&1 || { tail -30 $(ECO_BAD)/eco_patch_logic.log; exit 1; }
	! $(MAKE) eqcheck EQCHECK_STAGE=eco_patch_logic EQCHECK_NETLIST=$(ECO_BAD)/eco_patch_logic.v EQCHECK_RTL="$(RTL11_FILES)" \
	  EQCHECK_HINTS=$(ECO_BUILD)/synth_stages EQCHECK_DIR=$(realpath $(BUILD))/eqcheck_eco_bad > $(ECO_BAD)/eqcheck.log 2>&1
	grep -q 'Verdict: NOT-EQUIVALENT' $(realpath $(BUILD))/eqcheck_eco_bad/eqcheck.log
	@echo "the patch proof failed on the damaged patch, as expected"

# congestion map of the global route, read by region; a layout without guides must fail it
.PHONY: congestion-map congestion-map-bad
congestion-map: $(BUILD)/route_global.odb
	@mkdir -p $(BUILD)/reports
	ODB=$(BUILD)/route_global.odb MAP=$(BUILD)/reports/congestion.map $(LAYPNR) -exit scripts/congestion_map.tcl \
	  > $(BUILD)/logs/congestion_map.log 2>&1 || { tail -20 $(BUILD)/logs/congestion_map.log; exit 1; }
	sed -n '/^region /,$$p' $(BUILD)/logs/congestion_map.log | tee $(BUILD)/reports/congestion.txt

congestion-map-bad: $(BUILD)/place_detail.odb
	! ODB=$(BUILD)/place_detail.odb MAP=$(BUILD)/reports/congestion_bad.map $(LAYPNR) -exit scripts/congestion_map.tcl \
	  > $(BUILD)/logs/congestion_map_bad.log 2>&1
	grep -q 'no routing guides in' $(BUILD)/logs/congestion_map_bad.log
	@echo "congestion_map failed on a layout without routing guides, as expected"

include tools/equivalence.mk
