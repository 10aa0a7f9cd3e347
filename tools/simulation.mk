# Testbench runs in Poppy and in Verilator

SIM_DIR := build/sim
SIM_THREADS ?= 2
SIM_PERIOD := 0.8138
SIM_RUNS := workload start_offsets late_vector framing core_reset register_reset \
            coefficients shift_saturation enable_disable registers random_traffic output_format

# The grade runs the same bench at its own period, with the twin of enable_disable planned
# at its clock ratio.
ifeq ($(GRADE),1536)
SIM_DIR := build/sim_1536
SIM_PERIOD := 0.651
SIM_RUNS := $(patsubst enable_disable,enable_disable_1536,$(SIM_RUNS))
endif
# the 1.3 sources, which make eco13-sources writes; the low-power block runs its own RTL
# with the 1.3 testbench
SIM_DESIGN := eco/design13.json
ifeq ($(GRADE),lp)
SIM_DIR := build/sim_lp
SIM_DESIGN := design_lp.json
endif
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_MODELS := sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_L.sv
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(ECO13_SOURCES)/tb/sfb_tb.sv
SIM_CASES := $(wildcard tests/cases/*/taps*.hex)

.PHONY: sim sim-poppy sim-verilator FORCE

# One run: make sim-poppy-workload or make sim-verilator-workload
sim: sim-poppy
sim-poppy: $(SIM_RUNS:%=sim-poppy-%)
sim-verilator: $(SIM_RUNS:%=sim-verilator-%)

# Poppy compiles and runs in one call, four-state
$(SIM_DIR)/poppy/files.f: $(SIM_SOURCES) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim-poppy-%: $(SIM_DIR)/poppy/files.f $(SIM_CASES)
	@mkdir -p $(SIM_DIR)/poppy/logs
	poppy sim -f $< --top sfb_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) \
	  --cache $(SIM_DIR)/poppy/cache +test=$* +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/logs/$*.log 2>&1; \
	  status=$$?; tail -n 3 $(SIM_DIR)/poppy/logs/$*.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/poppy/logs/$*.log)" = "BENCH PASS" ]

# Verilator builds the bench once, as the sign-off does
$(SIM_DIR)/verilator/sfb_tb: $(SIM_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) --top-module sfb_tb -o sfb_tb --Mdir $(@D) \
	  $(SIM_SOURCES) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

sim-verilator-%: $(SIM_DIR)/verilator/sfb_tb $(SIM_CASES)
	@mkdir -p $(SIM_DIR)/verilator/logs
	$< +test=$* +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/verilator/logs/$*.log 2>&1; \
	  status=$$?; grep -v '^- ' $(SIM_DIR)/verilator/logs/$*.log | tail -n 3; \
	  [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(SIM_DIR)/verilator/logs/$*.log | tail -n 1)" = "BENCH PASS" ]

# Other taps
#
# Each level's RTL at T = 5 and 6, in Poppy, at the level's period and with its run list. A
# sign-off run takes the RTL's T, so a copy of the testbench sets the parameter on dut, and
# loads the case files of that T from CONFIG.TAPS. The compact outline runs the 1.3 RTL at
# 1.3's period, so its other taps are those of sfb.
OTHER_TAPS_LEVEL := sfb$(GRADE:%=_%)
OTHER_TAPS_DIR := build/other_taps/$(OTHER_TAPS_LEVEL)
OTHER_TAPS := 5 6
OTHER_TAPS_RUNS := $(SIM_RUNS)
OTHER_TAPS_RTL := $(SIM_RTL)

# the level's own bad input: the file it damages, the T it runs at and the damage
OTHER_TAPS_DAMAGE := tests/cases/other_taps/$(OTHER_TAPS_LEVEL).sed
OTHER_TAPS_DAMAGED := $(ECO13_SOURCES)/rtl/sfb.sv
OTHER_TAPS_BAD_TAPS := 5
ifeq ($(GRADE),1536)
OTHER_TAPS_BAD_TAPS := 6
endif
ifeq ($(GRADE),lp)
OTHER_TAPS_DAMAGED := rtl_lp/sfb.sv
endif

.PHONY: other-taps other-taps-bad
.PRECIOUS: $(OTHER_TAPS_DIR)/taps%/sfb_tb.sv
other-taps:
	@mkdir -p $(OTHER_TAPS_DIR) && rm -f $(OTHER_TAPS_DIR)/failed.txt $(OTHER_TAPS_DIR)/failed_runs.txt
	@for taps in $(OTHER_TAPS); do \
	  $(MAKE) --no-print-directory $(OTHER_TAPS_DIR)/taps$$taps.done || echo $$taps >> $(OTHER_TAPS_DIR)/failed.txt; \
	done
	@if [ -s $(OTHER_TAPS_DIR)/failed.txt ]; then \
	  cat $(OTHER_TAPS_DIR)/taps*.failed 2>/dev/null | sort > $(OTHER_TAPS_DIR)/failed_runs.txt; \
	  echo "other_taps $(OTHER_TAPS_LEVEL) FAIL: $$(tr '\n' ' ' < $(OTHER_TAPS_DIR)/failed_runs.txt)"; exit 1; fi
	@echo "other_taps $(OTHER_TAPS_LEVEL) PASS: every run at T = $(OTHER_TAPS), $(SIM_PERIOD) ns"

$(OTHER_TAPS_DIR)/taps%/sfb_tb.sv: $(ECO13_SOURCES)/applied
	@mkdir -p $(@D)
	sed 's/^  sfb dut (/  sfb #(.TAPS($*)) dut (/' $(ECO13_SOURCES)/tb/sfb_tb.sv > $@
	@[ "$$(grep -c '^  sfb #(.TAPS($*)) dut ($$' $@)" = 1 ] || { echo "other_taps FAIL: no dut to set"; exit 1; }

# bench_taps(folder, rtl files): the file list of the testbench of that folder on those files
bench_taps = printf '%s\n' $(SIM_MODELS) $(2) $(1)/sfb_tb.sv > $(1)/files.f

# run_taps(folder, run): one run in Poppy, which must end with BENCH PASS
run_taps = poppy sim -f $(1)/files.f --top sfb_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) \
  --cache $(1)/cache +test=$(2) +period_ns=$(SIM_PERIOD) > $(1)/$(2).log 2>&1; \
  last=$$(tail -n 1 $(1)/$(2).log); echo "$(OTHER_TAPS_LEVEL) $$(basename $(1)) $(2): $$last"; \
  [ "$$last" = "BENCH PASS" ]

$(OTHER_TAPS_DIR)/taps%.done: $(OTHER_TAPS_DIR)/taps%/sfb_tb.sv $(OTHER_TAPS_RTL) $(SIM_CASES) FORCE
	$(call bench_taps,$(OTHER_TAPS_DIR)/taps$*,$(OTHER_TAPS_RTL))
	@rm -f $@ $(OTHER_TAPS_DIR)/taps$*.failed; for run in $(OTHER_TAPS_RUNS); do \
	  { $(call run_taps,$(OTHER_TAPS_DIR)/taps$*,$$run); } || echo "$(OTHER_TAPS_LEVEL)/$*/$$run" >> $(OTHER_TAPS_DIR)/taps$*.failed; \
	done; \
	[ ! -s $(OTHER_TAPS_DIR)/taps$*.failed ] || { echo "other_taps FAIL: $$(wc -l < $(OTHER_TAPS_DIR)/taps$*.failed) runs at T = $*"; exit 1; }
	touch $@

# Bad input: the level's own damage to its own RTL, which must fail the workload run. The
# damaged file must be one that the level's runs read, so that a level reading another
# level's RTL fails here.
OTHER_TAPS_BAD := $(OTHER_TAPS_DIR)/bad
other-taps-bad: $(OTHER_TAPS_DIR)/taps$(OTHER_TAPS_BAD_TAPS)/sfb_tb.sv
	@[ -n "$(filter $(OTHER_TAPS_DAMAGED),$(OTHER_TAPS_RTL))" ] || \
	  { echo "other_taps $(OTHER_TAPS_LEVEL): $(OTHER_TAPS_DAMAGED) is not among the files run"; exit 1; }
	rm -rf $(OTHER_TAPS_BAD) && mkdir -p $(OTHER_TAPS_BAD)/rtl
	cp $(OTHER_TAPS_DIR)/taps$(OTHER_TAPS_BAD_TAPS)/sfb_tb.sv $(OTHER_TAPS_BAD)/
	sed -f $(OTHER_TAPS_DAMAGE) $(OTHER_TAPS_DAMAGED) > $(OTHER_TAPS_BAD)/rtl/sfb.sv
	! cmp -s $(OTHER_TAPS_BAD)/rtl/sfb.sv $(OTHER_TAPS_DAMAGED)
	$(call bench_taps,$(OTHER_TAPS_BAD),$(patsubst $(OTHER_TAPS_DAMAGED),$(OTHER_TAPS_BAD)/rtl/sfb.sv,$(OTHER_TAPS_RTL)))
	! { $(call run_taps,$(OTHER_TAPS_BAD),workload); }
	@echo "other_taps $(OTHER_TAPS_LEVEL) failed on its bad input at T = $(OTHER_TAPS_BAD_TAPS), as expected"

# Hand-written mutants
#
# Each row of the list names a sed script, the RTL file of the 1.3 copy that it changes, the
# program that runs alone on it, and the verdict expected: caught (BENCH FAIL, a failed
# assertion or the watchdog) or equivalent (BENCH PASS, for a mutant that no port shows).
# The runs take the level's period, so the grade's mutants have a list of their own.
HAND_MUTANTS := tests/cases/hand_mutants$(if $(filter 1536,$(GRADE)),_1536)
HAND_MUTANTS_DIR := build/hand_mutants$(if $(filter 1536,$(GRADE)),_1536)
HAND_MUTANT_NAMES = $(shell awk '!/^#/ && NF { print $$1 }' $(HAND_MUTANTS)/list.txt)

.PHONY: hand-mutants hand-mutants-bad
hand-mutants: $(HAND_MUTANTS)/list.txt
	@rm -f $(HAND_MUTANTS_DIR)/summary.txt
	@failed=0; for name in $(HAND_MUTANT_NAMES); do \
	  $(MAKE) --no-print-directory $(HAND_MUTANTS_DIR)/$$name.verdict || failed=$$((failed + 1)); \
	  cat $(HAND_MUTANTS_DIR)/$$name.verdict >> $(HAND_MUTANTS_DIR)/summary.txt 2>/dev/null; \
	done; \
	column -t $(HAND_MUTANTS_DIR)/summary.txt; \
	awk '$$4 == "caught" { caught[$$2]++ } { seen[$$2] = 1 } \
	  END { for (program in seen) printf "%s: %d mutants caught\n", program, caught[program] }' \
	  $(HAND_MUTANTS_DIR)/summary.txt | sort; \
	[ $$failed -eq 0 ] || { echo "hand_mutants FAIL: $$failed verdicts differ from the list"; exit 1; }
	@echo "hand_mutants PASS"

# A verdict file reads: name, program, expected, seen.
$(HAND_MUTANTS_DIR)/%.verdict: $(HAND_MUTANTS)/%.sed $(HAND_MUTANTS)/list.txt $(ECO13_SOURCES)/applied $(SIM_CASES)
	@rm -rf $(HAND_MUTANTS_DIR)/$* $@ && mkdir -p $(HAND_MUTANTS_DIR)/$*/rtl
	@set -- $$(awk '$$1 == "$*" { print $$2, $$3, $$4 }' $(HAND_MUTANTS)/list.txt); \
	  [ $$# -eq 3 ] || { echo "$*: no row in the list"; exit 1; }; \
	  file=$$1; program=$$2; expected=$$3; \
	  case $$expected in caught|equivalent) ;; *) echo "$*: verdict $$expected"; exit 1;; esac; \
	  [ -f $(ECO13_SOURCES)/rtl/$$file ] || { echo "$*: no file $$file"; exit 1; }; \
	  cp $(ECO13_SOURCES)/tb/sfb_tb.sv $(HAND_MUTANTS_DIR)/$*/; \
	  sed -f $(HAND_MUTANTS)/$*.sed $(ECO13_SOURCES)/rtl/$$file > $(HAND_MUTANTS_DIR)/$*/rtl/$$file; \
	  ! cmp -s $(HAND_MUTANTS_DIR)/$*/rtl/$$file $(ECO13_SOURCES)/rtl/$$file || { echo "$*: the script changes nothing"; exit 1; }; \
	  rtl=$$(echo $(RTL13_FILES) | tr ' ' '\n' | sed "s|^$(ECO13_SOURCES)/rtl/$$file\$$|$(HAND_MUTANTS_DIR)/$*/rtl/$$file|"); \
	  $(call bench_taps,$(HAND_MUTANTS_DIR)/$*,$$rtl); \
	  grep -qx '$(HAND_MUTANTS_DIR)/$*/rtl/'$$file $(HAND_MUTANTS_DIR)/$*/files.f || { echo "$*: the mutated file is not run"; exit 1; }; \
	  timeout 300 poppy sim -f $(HAND_MUTANTS_DIR)/$*/files.f --top sfb_tb --timescale 1ns/1ps --threads 1 \
	    --build-threads $(SIM_THREADS) --cache $(HAND_MUTANTS_DIR)/$*/cache +test=$$program +period_ns=$(SIM_PERIOD) \
	    > $(HAND_MUTANTS_DIR)/$*/run.log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $(HAND_MUTANTS_DIR)/$*/run.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then seen=equivalent; else seen=caught; fi; \
	  echo "$* $$program $$expected $$seen" > $@; \
	  [ $$seen = $$expected ] || { echo "$*: expected $$expected, $$program gave: $$last"; exit 1; }

# bad input: a script that changes nothing, and a caught mutant listed as equivalent
hand-mutants-bad:
	@rm -rf $(HAND_MUTANTS_DIR)/bad && mkdir -p $(HAND_MUTANTS_DIR)/bad/list
	cp tests/cases/hand_mutants_bad/*.sed $(HAND_MUTANTS_DIR)/bad/list/
	cp tests/cases/hand_mutants_bad/list.txt $(HAND_MUTANTS_DIR)/bad/list/
	! $(MAKE) --no-print-directory hand-mutants HAND_MUTANTS=$(HAND_MUTANTS_DIR)/bad/list \
	  HAND_MUTANTS_DIR=$(HAND_MUTANTS_DIR)/bad/out > $(HAND_MUTANTS_DIR)/bad/run.log 2>&1
	grep -q 'hand_mutants FAIL: 2 verdicts differ' $(HAND_MUTANTS_DIR)/bad/run.log
	@echo "hand_mutants failed on its bad inputs, as expected"

# The mid-cycle check on every bench copy
#
# With tf_ready gated by tf_valid in the input stage (hand mutant ready_follows_valid), the
# workload run of each copy must stop with the mid-cycle check's message as its first failure:
# the 1.3 copy on the 1.3 RTL at both clocks and on the low-power RTL, and the 1.1 copy on the
# 1.1 RTL.
RACE_MUTANT := tests/cases/hand_mutants/ready_follows_valid.sed
RACE_DIR := build/race_mutant
RACE_MESSAGE := BENCH FAIL: tf_ready follows tf_valid within a cycle
core_period = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(1)"))["clocks"] if c["port"] == "core_clk"][0])')
RACE_RTL_LP := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp.json"))["files"]))')

# race_run(folder, testbench, rtl files, file mutated, period): the copy's workload run on the
# mutated RTL, which must fail first with the message
race_run = rm -rf $(1) && mkdir -p $(1)/rtl && \
  sed -f $(RACE_MUTANT) $(4) > $(1)/rtl/$(notdir $(4)) && \
  ! cmp -s $(1)/rtl/$(notdir $(4)) $(4) && \
  printf '%s\n' $(SIM_MODELS) $(patsubst $(4),$(1)/rtl/$(notdir $(4)),$(3)) $(2) > $(1)/files.f && \
  grep -qx '$(1)/rtl/$(notdir $(4))' $(1)/files.f && \
  { timeout 300 poppy sim -f $(1)/files.f --top sfb_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) \
      --cache $(1)/cache +test=workload +period_ns=$(5) > $(1)/run.log 2>&1; true; } && \
  first=$$(grep -m 1 '^BENCH FAIL' $(1)/run.log); echo "$(notdir $(1)): $${first:-no failure}"; \
  case "$$first" in "$(RACE_MESSAGE) ("*) ;; *) false;; esac

.PHONY: race-mutant race-mutant-bad
race-mutant: $(ECO13_SOURCES)/applied $(ECO_SOURCES)/applied
	@$(call race_run,$(RACE_DIR)/sfb,$(ECO13_SOURCES)/tb/sfb_tb.sv,$(RTL13_FILES),$(ECO13_SOURCES)/rtl/sfb_input_stage.sv,$(call core_period,design.json))
	@$(call race_run,$(RACE_DIR)/sfb_1536,$(ECO13_SOURCES)/tb/sfb_tb.sv,$(RTL13_FILES),$(ECO13_SOURCES)/rtl/sfb_input_stage.sv,$(call core_period,design_1536.json))
	@$(call race_run,$(RACE_DIR)/sfb_lp,$(ECO13_SOURCES)/tb/sfb_tb.sv,$(RACE_RTL_LP),rtl_lp/sfb_input_stage.sv,$(call core_period,design_lp.json))
	@$(call race_run,$(RACE_DIR)/sfb_11,$(ECO_SOURCES)/tb/sfb_tb.sv,$(RTL11_FILES),$(ECO_SOURCES)/rtl/sfb_input_stage.sv,$(call core_period,design.json))
	@echo "race_mutant PASS: the mid-cycle check caught tf_ready following tf_valid on the 1.3 and 1.1 copies"

# Bad input: the 1.3 copy with a patch in place of the fourth that restores tf_valid 1 ps before
# the compare, so that the mid-cycle check can never fail.
RACE_BAD := $(RACE_DIR)/bad_bench
race-mutant-bad: $(ECO13_SOURCES)/applied
	rm -rf $(RACE_BAD) && mkdir -p $(RACE_BAD)
	cp -r rtl tb $(RACE_BAD)/
	for patch in $(ECO13_RELEASED_PATCHES) $(BENCH_PATCH) tests/cases/race_mutant/blind_check.patch; do \
	  patch -s -d $(RACE_BAD) -p1 -F 0 --no-backup-if-mismatch < $$patch || exit 1; done
	! { $(call race_run,$(RACE_DIR)/restored,$(RACE_BAD)/tb/sfb_tb.sv,$(RTL13_FILES),$(ECO13_SOURCES)/rtl/sfb_input_stage.sv,$(call core_period,design.json)); }
	@echo "race_mutant failed on a bench whose mid-cycle check cannot fail, as expected"
