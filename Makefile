# Tweed-SFB build: release 1.0 from its frozen RTL and flow, release 1.1 as an ECO on it, and
# release 1.2, the spare cells, on 1.1

THREADS ?= 8
SDC_FILES := $(wildcard constraints/*.sdc)

# The 1.536 GHz grade (make GRADE=1536 ...) is a new layout of the 1.3 function from RTL of
# its own, with its own design description, constraints, settings and build folder. The
# stages of releases 1.0 to 1.3 read none of them.
GRADE ?=
ifeq ($(GRADE),)
DESIGN := design.json
BUILD := build/sfb
FUNC_SDC := constraints/sfb_func.sdc
SHIFT_SDC := constraints/sfb_shift.sdc
GRADE_SETTINGS :=
SIGNOFF_CONFIG := signoff/sfb.toml
ROUTED_STAGE := events_repair
SPARES_START := eco_repair
else ifeq ($(GRADE),1536)
DESIGN := design_1536.json
BUILD := build/sfb_1536
FUNC_SDC := constraints/sfb_1536/func.sdc
SHIFT_SDC := constraints/sfb_1536/shift.sdc
SDC_FILES += $(wildcard constraints/sfb_1536/*.sdc)
GRADE_SETTINGS := flow/settings_1536.tcl
export GRADE_SETTINGS
SIGNOFF_CONFIG := signoff/sfb_1536.toml
# The grade is built new: its ECO stage on the routed block, then 1.2's spare cells and their
# repair, which give its final layout.
ROUTED_STAGE := spares_repair
SPARES_START := eco
# The simulated own checks read the grade's sources, which are the 1.3 copy.
CHECK_SOURCES = $(ECO13_SOURCES)/
CHECK_RTL_BASE = $(patsubst $(ECO13_SOURCES)/%,%,$(RTL_FILES))
else ifeq ($(GRADE),compact)
DESIGN := design_compact.json
BUILD := build/sfb_compact
FUNC_SDC := constraints/sfb_compact/func.sdc
SHIFT_SDC := constraints/sfb_compact/shift.sdc
SDC_FILES += $(wildcard constraints/sfb_compact/*.sdc)
GRADE_SETTINGS := flow/settings_compact.tcl
export GRADE_SETTINGS
SIGNOFF_CONFIG := signoff/sfb_compact.toml
# The compact derivative of release 3.0 is built new like the grade, in an outline of its own.
ROUTED_STAGE := spares_repair
SPARES_START := eco
CHECK_SOURCES = $(ECO13_SOURCES)/
CHECK_RTL_BASE = $(patsubst $(ECO13_SOURCES)/%,%,$(RTL_FILES))
else ifeq ($(GRADE),lp)
DESIGN := design_lp.json
BUILD := build/sfb_lp
FUNC_SDC := constraints/sfb_lp/func.sdc
SHIFT_SDC := constraints/sfb_lp/shift.sdc
SDC_FILES += $(wildcard constraints/sfb_lp/*.sdc)
GRADE_SETTINGS := flow/settings_lp.tcl
export GRADE_SETTINGS
SIGNOFF_CONFIG := signoff/sfb_lp.toml
# The low-power block of release 4.0 is built new from RTL of its own, in 1.3's outline. Its
# simulated own checks read that RTL with the 1.3 testbenches. Its spare plan also places
# 1.1's patch, read from 1.2's final layout.
ROUTED_STAGE := spares_repair
SPARES_START := eco
CHECK_TB = $(ECO13_SOURCES)/tb
SPARE_PLAN_PATCH := build/sfb/spares_repair.def
else ifeq ($(GRADE),lp_baseline)
# Its baseline: the 1.3 sources unchanged through the same flow, in a build folder of its own.
DESIGN := design_lp_baseline.json
BUILD := build/sfb_lp_baseline
FUNC_SDC := constraints/sfb_lp/func.sdc
SHIFT_SDC := constraints/sfb_lp/shift.sdc
SDC_FILES += $(wildcard constraints/sfb_lp/*.sdc)
GRADE_SETTINGS := flow/settings_lp.tcl
export GRADE_SETTINGS
SIGNOFF_CONFIG := signoff/sfb_lp_baseline.toml
ROUTED_STAGE := route_detail
SPARES_START := eco
CHECK_SOURCES = $(ECO13_SOURCES)/
CHECK_RTL_BASE = $(patsubst $(ECO13_SOURCES)/%,%,$(RTL_FILES))
else
$(error GRADE is empty for release 1.3, 1536 for the 1.536 GHz grade, compact for the compact outline, lp for the low-power block or lp_baseline for its baseline)
endif
SIGNOFF_PARASITICS := $(BUILD)/signoff_parasitics/parasitics
ROUTED := $(BUILD)/$(ROUTED_STAGE)
# The 1.1 and 1.3 syntheses, beside any grade, keep the released period.
RELEASE_FUNC_SDC := constraints/sfb_func.sdc
export SIGNOFF_PARASITICS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SLOW_LIBS := $(shell printf 'source flow/settings.tcl\nputs $$slow_libs\n' | tclsh)
OPENROAD ?= openroad

# Release 1.1 adds OUTPUT.OFFSET_BINARY as an ECO on the 1.0 database. The patches in eco/
# change a copy of the RTL and testbench; the netlist patch and the repair are stages of
# their own on the 1.0 layout, which stays as built.
ECO_BUILD := build/eco11
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/output_format.patch
# Release 4.2 removes the testbench's race on tf_valid from the 1.1 copy with a patch of its
# own, applied after the output format patch and never part of the 1.3 list.
ECO11_RACE_PATCH := eco/valid_race_11.patch
ECO_NETLIST_PATCH := eco/output_format.tcl
RTL11_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
PATCH_PARASITICS := $(BUILD)/signoff_parasitics_patch/parasitics
CHECK_RELEASE = CHECK_SOURCES=$(ECO13_SOURCES)/

# Release 1.2 adds clusters of spare cells to 1.1's final layout, which stays as built. The
# plan is written from 1.1's final DEF; the spare stage and its repair follow it.
SPARE_PLAN := $(BUILD)/spare_plan.tcl
SPARE_SCRIPTS := scripts/spare_plan.py scripts/spare_rules.py scripts/layout_def.py
SPARES_PARASITICS := $(BUILD)/signoff_parasitics_spares/parasitics
CELL_LEFS := $(shell printf 'source flow/settings.tcl\nputs "$$cell_lefs $$macro_lef"\n' | tclsh)
SPARE_CLOCK_BUFFER_BEYOND := $(shell printf 'source flow/settings.tcl\nputs [expr {[info exists spare_clock_buffer_beyond] ? $$spare_clock_buffer_beyond : 0}]\n' | tclsh)

# Release 1.3 adds EVENTS and REVISION in metal alone, on the spares of 1.2's final layout,
# which stays as built. Its RTL and testbench are 1.1's with a second patch. The netlist
# patch is applied to the 1.2 database and proved before routing; the routing of its nets
# and the repair's each follow as a metal-only step.
ECO13_BUILD := build/eco13
ECO13_SOURCES := $(ECO13_BUILD)/src
ECO13_RELEASED_PATCHES := $(ECO_PATCHES) eco/events_revision.patch
# Release 4.1 adds reset cases to the testbench in a third patch, applied to the same copy.
BENCH_PATCH := eco/reset_cases.patch
# Release 4.2 removes the testbench's race on tf_valid in a fourth patch, after the reset cases.
RACE_PATCH := eco/valid_race.patch
# A fifth patch adds the timed stops from the start state, after the race patch.
START_STOP_PATCH := eco/start_stops.patch
ECO13_PATCHES := $(ECO13_RELEASED_PATCHES) $(BENCH_PATCH) $(RACE_PATCH) $(START_STOP_PATCH)
RTL13_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design13.json"))["files"]))')
METAL_PATCH := eco/events_revision.tcl
SPARES_FINAL := $(BUILD)/spares_repair
EVENTS_PARASITICS := $(BUILD)/signoff_parasitics_events/parasitics
TECH_LEF := $(shell printf 'source flow/settings.tcl\nputs $$tech_lef\n' | tclsh)

include tools/flow.mk
include tools/simulation.mk

.PHONY: synth floorplan place cts route eco eco-patch eco-repair eco-sources eco13-sources spares spares-repair \
        check-floorplan-grade-bad \
        events-patch events-repair events-proof gds views signoff flow picture ci-flow \
        check-floorplan check-floorplan-bad check-floorplan-spare-bad operand-distance clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place_detail.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route_detail.odb
eco: $(BUILD)/eco.odb
eco-patch: $(BUILD)/eco_patch.odb
eco-repair: $(BUILD)/eco_repair.odb
spares: $(BUILD)/spares.odb
spares-repair: $(BUILD)/spares_repair.odb
events-patch: $(BUILD)/events_patch.odb
events-repair: $(BUILD)/events_repair.odb
flow: place picture check-floorplan operand-distance

# stage inputs
FLOW_COMMON := flow/settings.tcl $(GRADE_SETTINGS) flow/stage.tcl $(LAYOUT_HOOKS) $(SDC_FILES)
synth_INPUTS := $(DESIGN) $(RTL_FILES) $(SDC_FILES) tools/synthesis.tcl flow/settings.tcl $(GRADE_SETTINGS)
floorplan_INPUTS := $(BUILD)/synth.v flow/floorplan.tcl flow/abstract.tcl $(FLOW_COMMON)
pdn_INPUTS := $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
scan_swap_INPUTS := $(BUILD)/pdn.odb flow/scan_swap.tcl flow/netlist.tcl $(FLOW_COMMON)
place_global_INPUTS := $(BUILD)/scan_swap.odb flow/place_global.tcl $(FLOW_COMMON)
scan_stitch_INPUTS := $(BUILD)/place_global.odb flow/scan_stitch.tcl flow/netlist.tcl $(FLOW_COMMON)
place_detail_INPUTS := $(BUILD)/scan_stitch.odb flow/place_detail.tcl $(FLOW_COMMON)
CORNER_COMMON := flow/corners.tcl flow/hold_classes.tcl $(FLOW_COMMON)
cts_INPUTS := $(BUILD)/place_detail.odb flow/cts.tcl flow/scan_reorder.tcl $(CORNER_COMMON)
route_global_INPUTS := $(BUILD)/cts.odb flow/route_global.tcl $(CORNER_COMMON)
route_detail_INPUTS := $(BUILD)/route_global.odb flow/route_detail.tcl $(CORNER_COMMON)
eco_INPUTS := $(BUILD)/route_detail.odb $(SIGNOFF_PARASITICS)/SS.spef flow/eco.tcl $(CORNER_COMMON)

ECO_COMMON := flow/eco_frozen.tcl $(ECO_HOOKS) $(CORNER_COMMON)
eco_patch_INPUTS := $(BUILD)/eco.odb $(ECO_NETLIST_PATCH) flow/eco_patch.tcl $(ECO_COMMON)
eco_repair_INPUTS := $(BUILD)/eco_patch.odb $(PATCH_PARASITICS)/SS.spef flow/eco_repair.tcl $(ECO_COMMON)
spares_INPUTS := $(BUILD)/$(SPARES_START).odb $(SPARE_PLAN) flow/spares.tcl $(ECO_COMMON)
spares_repair_INPUTS := $(BUILD)/spares.odb $(SPARES_PARASITICS)/SS.spef $(SPARES_PARASITICS)/FF.spef flow/spares_repair.tcl $(ECO_COMMON)
METAL_COMMON := flow/metal_patch.tcl flow/metal_eco.tcl flow/eco_frozen.tcl $(FLOW_COMMON)
METAL_ROUTE := flow/metal_route.tcl flow/metal_check.tcl scripts/splice_nets.py scripts/wiring_changes.py $(CORNER_COMMON)
events_patch_logic_INPUTS := $(SPARES_FINAL).odb $(METAL_PATCH) $(METAL_COMMON)
events_patch_INPUTS := $(BUILD)/events_patch_logic.odb $(METAL_ROUTE)
events_findings_INPUTS := $(BUILD)/events_patch.odb $(EVENTS_PARASITICS)/SS.spef $(EVENTS_PARASITICS)/FF.spef \
  flow/events_findings.tcl flow/metal_eco.tcl $(CORNER_COMMON)
events_repair_logic_INPUTS := $(BUILD)/events_patch.odb $(BUILD)/events_repair_patch.tcl $(METAL_COMMON)
events_repair_INPUTS := $(BUILD)/events_repair_logic.odb $(METAL_ROUTE)
STAGES := synth floorplan pdn scan_swap place_global scan_stitch place_detail cts route_global route_detail eco \
          eco_patch eco_repair spares spares_repair events_patch_logic events_patch events_findings events_repair_logic \
          events_repair

# A stage is redone when the content of its inputs changes. Its stamp holds a hash of
# that content and of the tool versions, and is rewritten only when the hash differs.
define stamp_rule
$(BUILD)/stamps/$(1).sha: $$($(1)_INPUTS) FORCE
	@mkdir -p $$(@D) $(BUILD)/logs
	@{ echo '$$(TOOL_VERSIONS)'; sha256sum $$($(1)_INPUTS); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,$(STAGES),$(eval $(call stamp_rule,$(stage))))

# picture of the placed block
picture: $(BUILD)/sfb.png
$(BUILD)/sfb.png: $(BUILD)/place_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place_detail.def IMAGE=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail $(BUILD)/logs/picture.log; exit 1; }

# small copy of a picture for runs/, e.g. make runs/placed.png PICTURE_DEF=build/sfb/place_detail.def
PICTURE_DEF ?= $(BUILD)/place_detail.def
runs/%.png: FORCE
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) IMAGE=$(BUILD)/$*.full.png RESOLUTION=0.15 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture_$*.log 2>&1 || { tail $(BUILD)/logs/picture_$*.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IN=$(BUILD)/$*.full.png OUT=$@ WIDTH=560 klayout -zz -r scripts/shrink_picture.py

# the repaired block with the cells of the 1.1 ECO ringed: its gates and buffers and its
# four registers, from the final DEF
ECO_CELL_PATTERN := ^ *- (eco11_[a-z0-9_]*(_gate|hold[0-9]+)|u_register_port\.offset_binary_q|u_core_access\.offset_binary_q|u_core_access\.u_offset_binary_sync)
runs/eco_cells.png: $(ROUTED).def flow/picture.tcl scripts/shrink_picture.py
	grep -E '$(ECO_CELL_PATTERN)' $(ROUTED).def | awk '{ for (i = 1; i < NF; i++) if ($$i == "(") { print $$(i+1) / 1000, $$(i+2) / 1000; break } }' \
	  > $(BUILD)/eco_cells.txt
	test -s $(BUILD)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTED).def IMAGE=$(BUILD)/eco_cells.full.png RESOLUTION=0.15 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture_eco_cells.log 2>&1 || { tail $(BUILD)/logs/picture_eco_cells.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IN=$(BUILD)/eco_cells.full.png OUT=$@ WIDTH=700 MARKS=$(BUILD)/eco_cells.txt RESOLUTION=0.15 \
	  DIE="$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(ROUTED).def)" klayout -zz -r scripts/shrink_picture.py

# the final block with the spare clusters ringed (control in cyan, datapath in magenta), and
# the reach map: each logic cell by the share of its reach that the nearest cluster takes
runs/spares.png: $(SPARES_FINAL).def flow/picture.tcl scripts/shrink_picture.py
	$(MAKE) spare-reach SPARE_DEF=$(SPARES_FINAL).def
	awk '$$1 == "cluster" { print $$2, $$3, ($$4 == "control" ? "00c8ff" : "ff00ff") }' build/checks/spare_reach.map \
	  > $(BUILD)/spare_clusters.txt
	QT_QPA_PLATFORM=offscreen DEF=$(SPARES_FINAL).def IMAGE=$(BUILD)/spares.full.png RESOLUTION=0.15 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture_spares.log 2>&1 || { tail $(BUILD)/logs/picture_spares.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IN=$(BUILD)/spares.full.png OUT=$@ WIDTH=700 MARKS=$(BUILD)/spare_clusters.txt RESOLUTION=0.15 \
	  MARK_RADIUS=10 DIE="$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(SPARES_FINAL).def)" klayout -zz -r scripts/shrink_picture.py

# the 1.3 block with the spares that the change used ringed: the flags in yellow, the gates
# in cyan
runs/events_spares.png: $(ROUTED).def $(BUILD)/reports/events_used.txt flow/picture.tcl scripts/shrink_picture.py
	awk 'NR == FNR { if ($$1 !~ /^#/) kind[$$1] = ($$1 ~ /_sdfh_/ ? "ffff00" : "00c8ff"); next } \
	  $$1 == "-" && ($$2 in kind) && / PLACED / { for (i = 1; i < NF; i++) if ($$i == "(") { print $$(i+1) / 1000, $$(i+2) / 1000, kind[$$2]; break } }' \
	  $(BUILD)/reports/events_used.txt $(ROUTED).def > $(BUILD)/events_spares.txt
	test "$$(wc -l < $(BUILD)/events_spares.txt)" -eq "$$(grep -vc '^#' $(BUILD)/reports/events_used.txt)"
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTED).def IMAGE=$(BUILD)/events_spares.full.png RESOLUTION=0.15 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture_events.log 2>&1 || { tail $(BUILD)/logs/picture_events.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IN=$(BUILD)/events_spares.full.png OUT=$@ WIDTH=700 MARKS=$(BUILD)/events_spares.txt RESOLUTION=0.15 \
	  MARK_RADIUS=8 DIE="$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(ROUTED).def)" klayout -zz -r scripts/shrink_picture.py

# the congestion map of the global route, for runs/
runs/%_congestion.png: FORCE
	$(MAKE) congestion-map
	QT_QPA_PLATFORM=offscreen MAP=$(BUILD)/reports/congestion.map OUT=$@ PIXELS_PER_UM=3.3 klayout -zz -r scripts/congestion_picture.py

runs/spare_reach.png: $(SPARES_FINAL).def scripts/reach_map.py
	$(MAKE) spare-reach SPARE_DEF=$(SPARES_FINAL).def
	QT_QPA_PLATFORM=offscreen MAP=build/checks/spare_reach.map OUT=$@ PIXELS_PER_UM=3.5 klayout -zz -r scripts/reach_map.py

# floorplan and scan targets
CHECKED_DEF ?= $(BUILD)/place_detail.def
check-floorplan: $(CHECKED_DEF)
	DEF=$(CHECKED_DEF) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a layout that breaks its rules.
check-floorplan-bad: $(CHECKED_DEF)
	! DEF=$(CHECKED_DEF) DAMAGE=tests/cases/floorplan_bad/damage.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1
	grep -q 'FAIL keepout: .* [1-9][0-9]* wires below M5' $(BUILD)/logs/check_floorplan_bad.log
	@for rule in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	  grep -q "FAIL $$rule" $(BUILD)/logs/check_floorplan_bad.log || { echo "check_floorplan missed $$rule"; exit 1; }; done
	! DEF=$(CHECKED_DEF) DAMAGE=tests/cases/floorplan_bad/die_1386.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_1386.log 2>&1
	grep -q 'FAIL outline: die 199.098 x 143.640 um' $(BUILD)/logs/check_floorplan_1386.log
	@echo "check_floorplan failed on the damaged layout and on a 1.386:1 die, as expected"

# On the 1.536 GHz grade the check must fail above the 55% bound and on a pin off the
# released abstract's place.
check-floorplan-grade-bad: $(CHECKED_DEF)
	! DEF=$(CHECKED_DEF) DAMAGE=tests/cases/floorplan_bad/grade_crowded.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_grade_bad.log 2>&1
	grep -q 'FAIL utilization: 5[5-9]\.[0-9]% of the core less the keep-out (at most 55%)' $(BUILD)/logs/check_floorplan_grade_bad.log
	grep -q 'FAIL kept_outline: .* 1 of 303 pins off' $(BUILD)/logs/check_floorplan_grade_bad.log
	@echo "check_floorplan failed on the grade above its bound and with a pin moved, as expected"

# On the low-power block, whose start lies near 49%, the same faults with 2,000 um2 of cells.
.PHONY: check-floorplan-lp-bad
check-floorplan-lp-bad: $(CHECKED_DEF)
	! DEF=$(CHECKED_DEF) DAMAGE=tests/cases/floorplan_bad/lp_crowded.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_lp_bad.log 2>&1
	grep -q 'FAIL utilization: 5[5-9]\.[0-9]% of the core less the keep-out (at most 55%)' $(BUILD)/logs/check_floorplan_lp_bad.log
	grep -q 'FAIL kept_outline: .* 1 of 303 pins off' $(BUILD)/logs/check_floorplan_lp_bad.log
	@echo "check_floorplan failed on the low-power block above its bound and with a pin moved, as expected"

# Spare flops and clock gates pass off scan_en by their names alone, so an ordinary flop whose
# SE is tied low like a spare's must still fail.
check-floorplan-spare-bad: $(CHECKED_DEF)
	! DEF=$(CHECKED_DEF) DAMAGE=tests/cases/floorplan_bad/spare_like.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_spare.log 2>&1
	grep -q 'FAIL scan_enable: .* other cells off scan_en: 1 ' $(BUILD)/logs/check_floorplan_spare.log
	@echo "check_floorplan failed on an ordinary scan flop tied as a spare, as expected"

# bank to data operand register distances of the read ports
operand-distance: $(BUILD)/place_detail.def
	DEF=$(BUILD)/place_detail.def $(OPENROAD) -no_init -exit scripts/operand_distance.tcl

# A stage writes its DEF and netlist beside its database. The recipe makes make read
# their new dates, so that the GDS and the checks that read them follow in the same call.
$(BUILD)/place_detail.def: $(BUILD)/place_detail.odb
	@test -f $@
$(BUILD)/route_detail.def $(BUILD)/route_detail.v: $(BUILD)/route_detail.odb
	@test -f $@
$(BUILD)/eco.def $(BUILD)/eco.v: $(BUILD)/eco.odb
	@test -f $@
$(BUILD)/eco_patch.def $(BUILD)/eco_patch.v: $(BUILD)/eco_patch.odb
	@test -f $@
$(BUILD)/eco_repair.def $(BUILD)/eco_repair.v: $(BUILD)/eco_repair.odb
	@test -f $@
$(BUILD)/spares.def $(BUILD)/spares.v: $(BUILD)/spares.odb
	@test -f $@
$(BUILD)/spares_repair.def $(BUILD)/spares_repair.v: $(BUILD)/spares_repair.odb
	@test -f $@
$(BUILD)/events_patch_logic.def $(BUILD)/events_patch_logic.v: $(BUILD)/events_patch_logic.odb
	@test -f $@
$(BUILD)/events_patch.def $(BUILD)/events_patch.v: $(BUILD)/events_patch.odb
	@test -f $@
$(BUILD)/events_repair_patch.tcl: $(BUILD)/events_findings.done
	@test -f $@
$(BUILD)/events_repair.def $(BUILD)/events_repair.v: $(BUILD)/events_repair.odb
	@test -f $@

# the spare-cell plan of 1.2, from 1.1's final DEF (on the grade, from its ECO stage's)
$(SPARE_PLAN): $(BUILD)/$(SPARES_START).def $(SPARE_SCRIPTS) scripts/spare_mapping.py
	@mkdir -p $(BUILD)/reports
	$(if $(SPARE_PLAN_PATCH),test -f $(SPARE_PLAN_PATCH) || env -u GRADE_SETTINGS $(MAKE) GRADE= $(SPARE_PLAN_PATCH))
	python3 scripts/spare_plan.py --def $< --lef $(CELL_LEFS) --plan $@.new --report $(BUILD)/reports/spare_plan.txt \
	  --clock-buffer-beyond $(SPARE_CLOCK_BUFFER_BEYOND) $(SPARE_PLAN_PATCH:%=--patch-from %)
	mv $@.new $@

# sign-off's own extraction of the routed block, on which the ECO stage judges it
$(SIGNOFF_PARASITICS)/SS.spef: $(BUILD)/route_detail.def | $(ECO13_SOURCES)/applied
	@mkdir -p $(BUILD)/logs
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(BUILD)/signoff_parasitics -D routed=route_detail \
	  > $(BUILD)/logs/signoff_parasitics.log 2>&1 || { tail $(BUILD)/logs/signoff_parasitics.log; exit 1; }

# sign-off's own extraction of the patched block, on which the ECO's repair judges it; the
# configuration names the 1.3 sources, so they are written first
$(PATCH_PARASITICS)/SS.spef: $(BUILD)/eco_patch.def | $(ECO13_SOURCES)/applied
	@mkdir -p $(BUILD)/logs
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(BUILD)/signoff_parasitics_patch -D routed=eco_patch \
	  > $(BUILD)/logs/signoff_parasitics_patch.log 2>&1 || { tail $(BUILD)/logs/signoff_parasitics_patch.log; exit 1; }

# sign-off's own extraction of the block with its spares, on which their repair judges it
$(SPARES_PARASITICS)/FF.spef: $(SPARES_PARASITICS)/SS.spef
	@test -f $@
$(SPARES_PARASITICS)/SS.spef: $(BUILD)/spares.def | $(ECO13_SOURCES)/applied
	@mkdir -p $(BUILD)/logs
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(BUILD)/signoff_parasitics_spares -D routed=spares \
	  > $(BUILD)/logs/signoff_parasitics_spares.log 2>&1 || { tail $(BUILD)/logs/signoff_parasitics_spares.log; exit 1; }

# sign-off's own extraction of the block with the metal-only patch, on which its repair
# judges it
$(EVENTS_PARASITICS)/FF.spef: $(EVENTS_PARASITICS)/SS.spef
	@test -f $@
$(EVENTS_PARASITICS)/SS.spef: $(BUILD)/events_patch.def | $(ECO13_SOURCES)/applied
	@mkdir -p $(BUILD)/logs
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(BUILD)/signoff_parasitics_events -D routed=events_patch \
	  > $(BUILD)/logs/signoff_parasitics_events.log 2>&1 || { tail $(BUILD)/logs/signoff_parasitics_events.log; exit 1; }

# The patched database is proved against the 1.3 RTL before its nets are routed, by the
# sign-off command's own equiv and rtl checks.
PROOF_OUT := $(BUILD)/signoff_proof
events-proof: $(BUILD)/events_patch_logic.def $(ECO13_BUILD)/synth.v
	@mkdir -p $(BUILD)/logs
	signoff run signoff/sfb.toml --only equiv,rtl --out $(PROOF_OUT) -D routed=events_patch_logic \
	  > $(BUILD)/logs/events_proof.log 2>&1; status=$$?; cat $(BUILD)/logs/events_proof.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS  equiv' $(BUILD)/logs/events_proof.log && grep -q '^PASS  rtl' $(BUILD)/logs/events_proof.log

# the 1.1 sources: the patches of eco/ applied to a copy of the RTL and testbench
eco-sources: $(ECO_SOURCES)/applied
$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(ECO11_RACE_PATCH) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES) $(ECO11_RACE_PATCH); do patch -d $(ECO_SOURCES) -p1 -F 0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the 1.3 sources: both patches applied to a copy; the grade reads the files that it does
# not change from them
$(ECO13_SOURCES)/rtl/%.sv $(ECO13_SOURCES)/tb/%.sv: $(ECO13_SOURCES)/applied
	@test -f $@
eco13-sources: $(ECO13_SOURCES)/applied
$(ECO13_SOURCES)/applied: $(ECO13_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO13_SOURCES) && mkdir -p $(ECO13_SOURCES)
	cp -r rtl tb $(ECO13_SOURCES)/
	for patch in $(ECO13_PATCHES); do patch -d $(ECO13_SOURCES) -p1 -F 0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# GDS of the routed block with the kit's cell layouts; the SRAMs have none in the kit and
# stay black boxes
KIT_DIR := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(shell printf 'source flow/settings.tcl\nputs "$$tech_lef $$cell_lefs $$macro_lef"\n' | tclsh)
CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
gds: $(BUILD)/sfb.gds
$(BUILD)/sfb.gds: $(ROUTED).def scripts/stream_gds.py
	DEF=$(ROUTED).def GDS=$@.new LYT=$(KIT_DIR)/KLayout/asap7.lyt LEFS="$(LEF_FILES)" \
	  CELL_GDS="$(CELL_GDS)" BLACK_BOXES=fakeram7_64x256 \
	  klayout -zz -r scripts/stream_gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail $(BUILD)/logs/gds.log; exit 1; }
	mv $@.new $@

# hand-off views: GDS, abstract, Liberty and SPEF at each corner, netlist and constraints
VIEW_CORNERS := slow typical fast
VIEWS := $(BUILD)/views
views: $(VIEWS)/sfb.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sfb_$(corner).lib)

$(VIEWS)/sfb.gds: $(BUILD)/sfb.gds
	@mkdir -p $(@D)
	cp $< $@

# The typical session also writes the abstract, the netlist and both modes' constraints.
$(VIEWS)/sfb.lef $(VIEWS)/sfb.v $(VIEWS)/sfb_func.sdc $(VIEWS)/sfb_shift.sdc: $(VIEWS)/sfb_typical.lib
$(VIEWS)/sfb_%.spef: $(VIEWS)/sfb_%.lib

# The abstract and the Liberty views are committed under views/, a grade's in a folder of its
# own.
.PHONY: release-views
RELEASED_VIEWS := $(VIEWS)/sfb.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sfb_$(corner).lib)
RELEASED_VIEWS_DIR := views$(GRADE:%=/sfb_%)
release-views: $(RELEASED_VIEWS)
	@mkdir -p $(RELEASED_VIEWS_DIR)
	cp $(RELEASED_VIEWS) $(RELEASED_VIEWS_DIR)/

# the spares that 1.3 took into use, from the patch and its repair
$(BUILD)/reports/events_used.txt: $(BUILD)/events_repair.odb
	cat $(BUILD)/reports/events_patch_used.txt $(BUILD)/reports/events_repair_used.txt > $@

# The reach of the spares left after 1.3 is a listed miss (tb/pending). It may go on only
# with no fault in the spares and no more cells out of reach than the row gives.
reach_miss = { \
  listed=$$(sed -n 's/^spare_reach_used .* \([0-9][0-9,]*\) cells out of reach.*/\1/p' tb/pending | tr -d ,); \
  found=$$(sed -n 's/^reach: \([0-9]*\) distinct cells out of reach$$/\1/p' $(CHECKS)/spare_reach_used.log); \
  grep -q '^spare_reach FAIL: faults 0,' $(CHECKS)/spare_reach_used.log && [ -n "$$listed" ] && [ -n "$$found" ] \
  && [ "$$found" -le "$$listed" ] && echo "spare_reach_used: $$found cells out of reach, listed in tb/pending at $$listed"; }

# A level's runs at T = 5 or 6 that fail on its RTL are a listed miss (tb/pending, key
# other_taps_LEVEL). It may go on only while exactly the listed runs fail.
other_taps_miss = { \
  listed=$$(sed -n 's/^other_taps_$(1) .*Failing runs: \([^.]*\)\..*/\1/p' tb/pending); \
  found=$$(tr '\n' ' ' < build/other_taps/$(1)/failed_runs.txt | sed 's/ $$//'); \
  [ -n "$$listed" ] && [ "$$listed" = "$$found" ] && echo "other_taps $(1): $$found fail, as listed in tb/pending"; }

# The layouts of releases 1.0 to 1.3 and 1.0's netlist as the release build gave them, and
# the netlist, final layout and GDS of the 1.536 GHz grade, the compact outline and the
# low-power block as the builds of releases 2.0, 3.0 and 4.0 gave them. A rebuild must give
# them byte for byte, so that the hand-written 1.3 patch finds its spares and each hand-off
# stands.
ifeq ($(GRADE),)
RELEASE_HASHES := runs/release_1_3.sha256
RELEASE_FILES := synth.v scan_stitch.def place_detail.def route_detail.def eco.def eco_patch.def eco_repair.def \
                 spares.def spares_repair.def events_patch.def events_repair.def
RELEASE_COMMIT := 9c4e769
RELEASE_NAME := release 1.3
else ifeq ($(GRADE),1536)
RELEASE_HASHES := runs/release_2_0.sha256
RELEASE_FILES := synth.v spares_repair.def sfb.gds
RELEASE_COMMIT := 5a9748e
RELEASE_NAME := release 2.0
else ifeq ($(GRADE),compact)
RELEASE_HASHES := runs/release_3_0.sha256
RELEASE_FILES := synth.v spares_repair.def sfb.gds
RELEASE_COMMIT := 9f209d5
RELEASE_NAME := release 3.0
else ifeq ($(GRADE),lp)
RELEASE_HASHES := runs/release_4_0.sha256
RELEASE_FILES := synth.v spares_repair.def sfb.gds
RELEASE_COMMIT := 2e57a71
RELEASE_NAME := release 4.0
endif
.PHONY: check-rebuilt check-rebuilt-bad release-hashes
check-rebuilt:
	@test -n "$(RELEASE_HASHES)" || { echo 'no released hashes for this level'; exit 1; }
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(RELEASE_HASHES)

# A list with one hash changed must fail.
check-rebuilt-bad:
	@test -n "$(RELEASE_HASHES)" || { echo 'no released hashes for this level'; exit 1; }
	@mkdir -p $(CHECKS)
	awk '!/^#/ && !done { $$1 = substr($$1, 1, 63) (substr($$1, 64) == "0" ? "1" : "0"); done = 1 } 1' OFS='  ' \
	  $(RELEASE_HASHES) > $(CHECKS)/release_bad.sha256
	! cmp -s $(CHECKS)/release_bad.sha256 $(RELEASE_HASHES)
	! { cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(CHECKS)/release_bad.sha256; }
	@echo "the rebuild check failed on a changed hash, as expected"

release-hashes:
	@test -n "$(RELEASE_HASHES)" || { echo 'no released hashes for this level'; exit 1; }
	{ echo "# generated by make$(GRADE:%= GRADE=%) release-hashes from a build of $(RELEASE_NAME) (commit $(RELEASE_COMMIT))"; \
	  cd $(BUILD) && sha256sum $(RELEASE_FILES); } > $(RELEASE_HASHES)

# The whole sign-off of release 1.3: the 1.0 database rebuilt, the 1.1 patch proved and
# applied with its repair, the 1.2 spares with their repair, the 1.3 patch proved before
# routing and then routed and repaired in metal, the views, and the own checks on the final
# block before the command. 1.2's layout keeps its own spare checks. The 1.536 GHz grade's
# sign-off follows.
ifeq ($(GRADE),)
signoff: $(BUILD)/sfb.gds $(ECO_BUILD)/synth.v $(ECO13_BUILD)/synth.v $(ROUTED).def $(BUILD)/reports/events_used.txt views
	$(MAKE) check-rebuilt check-rebuilt-bad
	$(MAKE) eqcheck-eco
	$(MAKE) events-proof
	$(MAKE) check-floorplan CHECKED_DEF=$(ROUTED).def
	$(MAKE) own-checks $(CHECK_RELEASE) SCAN_NETLIST=$(ROUTED).v RESET_NETLIST=$(ROUTED).v VT_NETLIST=$(ROUTED).v \
	  READ_PORT_DEF=$(ROUTED).def
	$(MAKE) spare-reach spare-mapping spare-reach-bad spare-mapping-bad SPARE_DEF=$(SPARES_FINAL).def
	$(MAKE) spare-reach-used SPARE_DEF=$(ROUTED).def || $(reach_miss)
	$(MAKE) spare-mapping-used spare-reserve used-spares spare-reach-used-bad spare-mapping-used-bad spare-reserve-bad \
	  used-spares-bad SPARE_DEF=$(ROUTED).def SPARE_RESERVE_RST=doc/spare_reserve.rst USED_SPARES_RST=doc/used_spares.rst
	$(MAKE) wiring-changes-bad
	$(MAKE) check-integration CHECK_THREADS=3
	signoff run signoff/sfb.toml
	$(MAKE) check-bench-patch check-bench-patch-bad
	$(MAKE) other-taps || $(call other_taps_miss,sfb)
	$(MAKE) GRADE=1536 other-taps || $(call other_taps_miss,sfb_1536)
	$(MAKE) GRADE=lp other-taps || $(call other_taps_miss,sfb_lp)
	$(MAKE) other-taps-bad
	$(MAKE) GRADE=1536 other-taps-bad
	$(MAKE) GRADE=lp other-taps-bad
	$(MAKE) hand-mutants hand-mutants-bad race-mutant race-mutant-bad
	$(MAKE) GRADE=1536 hand-mutants
	$(MAKE) mutants-11
	$(MAKE) power-classes
	$(MAKE) scan-enable scan-enable-bad
	$(MAKE) spare-timing-case spare-timing-case-bad SPARE_DEF=$(ROUTED).def
	$(MAKE) signoff-1536
	$(MAKE) signoff-compact
	$(MAKE) signoff-lp
else
signoff:
	@echo 'make signoff is the sign-off of every level; a grade alone has make signoff-1536, signoff-compact or signoff-lp'; exit 1
endif

$(BUILD)/scan_stitch.def $(BUILD)/scan_stitch.v: $(BUILD)/scan_stitch.odb
	@test -f $@

# The whole sign-off of a grade or derivative, however it comes out: its final layout and GDS,
# the rebuild check where the level is released, every own check of 1.0 to 1.3 that applies to
# a new layout, the command, and power by class. A check that fails is listed in
# $(CHECKS)/failed.txt and the target fails at its end.
.PHONY: signoff-1536 signoff-compact signoff-lp grade-signoff
signoff-1536:
	$(MAKE) GRADE=1536 grade-signoff

signoff-compact:
	$(MAKE) GRADE=compact grade-signoff

signoff-lp:
	$(MAKE) GRADE=lp grade-signoff

GRADE_FAILED = $(CHECKS)/failed.txt
# make signoff-lp SIGNOFF_FLAGS=--record writes a new level's first row of runs/signoff.csv.
SIGNOFF_FLAGS ?=
ifeq ($(GRADE),compact)
# The compact outline has pins of its own, so the floorplan check holds their edges and order
# to 1.3's abstract, its bad inputs run on the final layout, and the abstract check compares
# edges and order alone.
GRADE_CHECKS := check-rebuilt check-rebuilt-bad check-floorplan check-floorplan-compact-bad scan-chains scan-shift reset-x \
                latency vt-share read-ports spare-reach spare-mapping spare-mapping-bad check-abstract check-abstract-bad check-integration
else ifeq ($(GRADE),lp)
GRADE_CHECKS := check-rebuilt check-rebuilt-bad check-floorplan check-floorplan-lp-bad scan-chains scan-shift reset-x latency vt-share read-ports \
                spare-reach spare-mapping spare-mapping-bad check-abstract check-abstract-bad check-integration
else
GRADE_CHECKS := check-rebuilt check-rebuilt-bad check-floorplan scan-chains scan-shift reset-x latency vt-share read-ports \
                spare-reach spare-mapping spare-mapping-bad check-abstract check-abstract-bad check-integration
endif
# These read sign-off's own extraction, so they follow the command. The low-power block adds
# its SRAM clock lead, power by unit and the activity of its register groups.
GRADE_LATE_CHECKS := power-classes scan-enable scan-enable-bad spare-timing-case spare-timing-case-bad
ifeq ($(GRADE),lp)
GRADE_LATE_CHECKS += sram-clock-lead sram-clock-lead-bad power-units power-units-bad activity-groups activity-groups-bad
endif
grade-signoff: $(BUILD)/sfb.gds $(ROUTED).def $(ROUTED).v views
	@test -n "$(GRADE)" || { echo 'grade-signoff is for a grade: make signoff-1536 or make signoff-compact'; exit 1; }
	@mkdir -p $(CHECKS) && rm -f $(GRADE_FAILED)
	env -u GRADE_SETTINGS $(MAKE) GRADE= build/sfb/spares_repair.def
	@for check in $(GRADE_CHECKS); do \
	  $(MAKE) $$check CHECKED_DEF=$(ROUTED).def SCAN_NETLIST=$(ROUTED).v RESET_NETLIST=$(ROUTED).v \
	    VT_NETLIST=$(ROUTED).v READ_PORT_DEF=$(ROUTED).def SPARE_DEF=$(ROUTED).def || echo $$check >> $(GRADE_FAILED); \
	done
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || echo signoff >> $(GRADE_FAILED)
	@for check in $(GRADE_LATE_CHECKS); do \
	  $(MAKE) $$check SPARE_DEF=$(ROUTED).def || echo $$check >> $(GRADE_FAILED); \
	done
	@if [ -s $(GRADE_FAILED) ]; then echo "grade sign-off: failed: $$(tr '\n' ' ' < $(GRADE_FAILED))"; exit 1; fi

# On the compact outline the check must fail on pins off their edge or order, on a start above
# its tolerance with an SRAM against the keep-out, and on a die over the area goal.
.PHONY: check-floorplan-compact-bad
check-floorplan-compact-bad: $(CHECKED_DEF)
	! DEF=$(CHECKED_DEF) DAMAGE=tests/cases/floorplan_bad/compact_pins.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_compact_pins.log 2>&1
	grep -q 'FAIL pin_order: .*north edge: 1 released pins elsewhere reg_ack' $(BUILD)/logs/check_floorplan_compact_pins.log
	grep -q 'FAIL pin_order: .*west edge: order differs from place 0 ' $(BUILD)/logs/check_floorplan_compact_pins.log
	! DEF=$(CHECKED_DEF) DAMAGE=tests/cases/floorplan_bad/compact_crowded.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_compact_crowded.log 2>&1
	grep -q 'FAIL utilization: ' $(BUILD)/logs/check_floorplan_compact_crowded.log
	grep -q 'FAIL macro_keepout: 1 SRAMs within 2.0 um of the keep-out u_coefficients.u_sram1' $(BUILD)/logs/check_floorplan_compact_crowded.log
	! DEF=$(CHECKED_DEF) DAMAGE=tests/cases/floorplan_bad/compact_die.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_compact_die.log 2>&1
	grep -q 'FAIL die_area: die 21180.6 um2 (at most 21000 um2)' $(BUILD)/logs/check_floorplan_compact_die.log
	@echo "check_floorplan failed on the compact outline's moved pins, crowded start and large die, as expected"

# Power at TT on the workload's activity before routing, to judge a change by. The activity is
# the sign-off command's own, simulated on the stage's netlist by its power check, which then
# stops at extraction since nothing is routed; that stop, and only that, is expected.
ESTIMATE_STAGE ?= route_global
ESTIMATE_OUT := $(BUILD)/estimate/signoff_$(ESTIMATE_STAGE)
.PHONY: power-estimate
power-estimate: $(BUILD)/estimate/$(ESTIMATE_STAGE).def
	-signoff run $(SIGNOFF_CONFIG) --only power -D routed=estimate/$(ESTIMATE_STAGE) --out $(ESTIMATE_OUT) \
	  > $(BUILD)/logs/estimate_activity.log 2>&1
	grep -q 'extraction found no routed net' $(BUILD)/logs/estimate_activity.log
	grep -q '^foreach ' $(ESTIMATE_OUT)/activity/activity.tcl
	DEF=$< ACTIVITY=$(ESTIMATE_OUT)/activity/activity.tcl SDC_FILE=$(FUNC_SDC) \
	  $(OPENROAD) -no_init -exit -threads 4 scripts/power_estimate.tcl > $(BUILD)/logs/power_estimate.log 2>&1 \
	  || { tail $(BUILD)/logs/power_estimate.log; exit 1; }
	sed -n '/^Group/,/^ *[0-9.]*% *[0-9.]*% *[0-9.]*%$$/p; /^estimate: /p' $(BUILD)/logs/power_estimate.log

# continuous integration: the flow through the scan stitch, then its checks
ci-flow: $(BUILD)/scan_stitch.odb
	$(MAKE) check-floorplan CHECKED_DEF=$(BUILD)/scan_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch.def


clean:
	rm -rf $(BUILD)

# test cases from the reference model
cases:
	python3 model/generate_cases.py

check-cases:
	python3 model/generate_cases.py --check

# continuous integration: bench, coverage and mutants of the 1.3 RTL, the frozen 1.0 flow through
# the scan stitch with its checks, equivalence of the stitched netlist, the own checks on their
# bad inputs, the proof of the 1.1 netlist patch on the stitched netlist (and its failure on a
# damaged patch), the four-state reset and latency of the 1.3 RTL and its synthesis, and the
# grade's own part
ci: check-cases eco-sources eco13-sources
	signoff run signoff/sfb.toml --only lock,design,bench,coverage,mutants
	$(MAKE) check-bench-patch check-bench-patch-bad race-mutant race-mutant-bad
	$(MAKE) ci-flow
	$(MAKE) eqcheck
	$(MAKE) check-floorplan-bad check-floorplan-spare-bad check-flow-bad CHECKED_DEF=$(BUILD)/scan_stitch.def
	$(MAKE) own-checks own-checks-bad READ_PORT_DEF=$(BUILD)/scan_stitch.def
	$(MAKE) $(ECO_BUILD)/synth.v $(ECO13_BUILD)/synth.v
	$(MAKE) eqcheck-eco eqcheck-eco-bad
	$(MAKE) reset-x latency $(CHECK_RELEASE) RESET_NETLIST=$(ECO13_BUILD)/synth.v
	$(MAKE) ci-1536
	$(MAKE) ci-compact
	$(MAKE) ci-lp

# The seed-5 draw of mutants on the 1.1 RTL, with the 1.1 testbench and, as an extra bench, the
# programs of the 1.3 copy that apply to 1.1.
MUTANTS11_OUT := build/signoff_11_mutants
.PHONY: mutants-11
mutants-11: $(ECO_SOURCES)/applied $(ECO13_SOURCES)/applied
	@mkdir -p build/logs
	signoff run signoff/sfb_11_bench.toml --only mutants --seed 5 --out $(MUTANTS11_OUT) > build/logs/mutants_11.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' build/logs/mutants_11.log || tail -n 20 build/logs/mutants_11.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS  mutants' build/logs/mutants_11.log

# continuous integration of the 1.536 GHz grade: bench, coverage and mutants of its sources,
# its flow through the scan stitch after global placement with the floorplan check and its
# bad input, the early sign-off, and the equivalence of the stitched netlist
.PHONY: ci-1536
ci-1536: eco13-sources
	signoff run signoff/sfb_1536.toml --only lock,design,bench,coverage,mutants
	$(MAKE) GRADE=1536 ci-flow
	$(MAKE) GRADE=1536 check-floorplan-grade-bad CHECKED_DEF=build/sfb_1536/scan_stitch.def
	$(MAKE) GRADE=1536 eqcheck

# continuous integration of the compact outline: lock, design and bench of its description,
# its flow through the scan stitch with the floorplan check and its bad inputs, the early
# sign-off, and the equivalence of the stitched netlist. Its sources, period and run list are
# 1.3's, whose coverage and mutants the first step of ci runs.
.PHONY: ci-compact
ci-compact: eco13-sources
	signoff run signoff/sfb_compact.toml --only lock,design,bench
	$(MAKE) GRADE=compact ci-flow
	$(MAKE) GRADE=compact check-floorplan-compact-bad CHECKED_DEF=build/sfb_compact/scan_stitch.def
	$(MAKE) GRADE=compact eqcheck

# continuous integration of the low-power block: lock, design, bench, coverage and mutants of
# its own RTL, its flow through the scan stitch after global placement with the floorplan check
# and its bad input, the early sign-off, the equivalence of the stitched netlist, and that of
# its changed units with 1.3's, with their bad inputs
.PHONY: ci-lp
ci-lp: eco13-sources
	signoff run signoff/sfb_lp.toml --only lock,design,bench,coverage,mutants
	$(MAKE) GRADE=lp ci-flow
	$(MAKE) GRADE=lp check-floorplan-lp-bad CHECKED_DEF=build/sfb_lp/scan_stitch.def
	$(MAKE) GRADE=lp eqcheck
	$(MAKE) GRADE=lp eqcheck-lp13 eqcheck-lp13-bad

# own checks beside the sign-off command
include scripts/checks.mk
