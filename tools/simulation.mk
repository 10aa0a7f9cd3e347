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
