# Tweed-SFB build: synthesis, floorplan and placement of the sfb block

BUILD := build/sfb
THREADS ?= 8
FUNC_SDC := constraints/sfb_func.sdc
SHIFT_SDC := constraints/sfb_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SIGNOFF_PARASITICS := $(BUILD)/signoff_parasitics/parasitics
export SIGNOFF_PARASITICS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOW_LIBS := $(shell printf 'source flow/settings.tcl\nputs $$slow_libs\n' | tclsh)
OPENROAD ?= openroad

include tools/flow.mk
include tools/simulation.mk

.PHONY: synth floorplan place cts route eco gds views signoff flow picture ci-flow check-floorplan check-floorplan-bad operand-distance clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place_detail.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route_detail.odb
eco: $(BUILD)/eco.odb
flow: place picture check-floorplan operand-distance

# stage inputs
FLOW_COMMON := flow/settings.tcl flow/stage.tcl $(LAYOUT_HOOKS) $(SDC_FILES)
synth_INPUTS := design.json $(RTL_FILES) $(SDC_FILES) tools/synthesis.tcl flow/settings.tcl
floorplan_INPUTS := $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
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
STAGES := synth floorplan pdn scan_swap place_global scan_stitch place_detail cts route_global route_detail eco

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

# sign-off's own extraction of the routed block, on which the ECO stage judges it
$(SIGNOFF_PARASITICS)/SS.spef: $(BUILD)/route_detail.def
	@mkdir -p $(BUILD)/logs
	signoff run signoff/sfb.toml --only parasitics --out $(BUILD)/signoff_parasitics -D routed=route_detail \
	  > $(BUILD)/logs/signoff_parasitics.log 2>&1 || { tail $(BUILD)/logs/signoff_parasitics.log; exit 1; }

# GDS of the routed block with the kit's cell layouts; the SRAMs have none in the kit and
# stay black boxes
KIT_DIR := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(shell printf 'source flow/settings.tcl\nputs "$$tech_lef $$cell_lefs $$macro_lef"\n' | tclsh)
CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
gds: $(BUILD)/sfb.gds
$(BUILD)/sfb.gds: $(BUILD)/eco.def scripts/stream_gds.py
	DEF=$(BUILD)/eco.def GDS=$@.new LYT=$(KIT_DIR)/KLayout/asap7.lyt LEFS="$(LEF_FILES)" \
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

# The abstract and the Liberty views are committed under views/.
.PHONY: release-views
RELEASED_VIEWS := $(VIEWS)/sfb.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sfb_$(corner).lib)
release-views: $(RELEASED_VIEWS)
	@mkdir -p views
	cp $(RELEASED_VIEWS) views/

# the whole sign-off, with the own checks on the routed block first
ROUTED := $(BUILD)/eco
signoff: $(BUILD)/sfb.gds $(BUILD)/synth.v $(ROUTED).def views
	$(MAKE) check-floorplan CHECKED_DEF=$(ROUTED).def
	$(MAKE) own-checks SCAN_NETLIST=$(ROUTED).v RESET_NETLIST=$(ROUTED).v VT_NETLIST=$(ROUTED).v READ_PORT_DEF=$(ROUTED).def
	$(MAKE) check-integration CHECK_THREADS=3
	signoff run signoff/sfb.toml

$(BUILD)/scan_stitch.def $(BUILD)/scan_stitch.v: $(BUILD)/scan_stitch.odb
	@test -f $@

# continuous integration: the flow through the scan stitch, then its checks
ci-flow: $(BUILD)/scan_stitch.odb
	$(MAKE) check-floorplan CHECKED_DEF=$(BUILD)/scan_stitch.def
	signoff run signoff/sfb.toml --early $(BUILD)/scan_stitch.def


clean:
	rm -rf $(BUILD)

# test cases from the reference model
cases:
	python3 model/generate_cases.py

check-cases:
	python3 model/generate_cases.py --check

# continuous integration: bench, coverage and mutants, the flow through the scan stitch with its
# checks, equivalence of the stitched netlist, and the own checks on their bad inputs
ci: check-cases
	signoff run signoff/sfb.toml --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow
	$(MAKE) eqcheck
	$(MAKE) check-floorplan-bad check-flow-bad CHECKED_DEF=$(BUILD)/scan_stitch.def
	$(MAKE) own-checks own-checks-bad READ_PORT_DEF=$(BUILD)/scan_stitch.def

# own checks beside the sign-off command
include scripts/checks.mk
