# Own checks run in Poppy: scan shift on the stitched netlist, the four-state reset of the
# RTL and of the synthesized netlist, and the coefficient latency on the RTL.
# scripts/checks.mk gives CHECKS, CHECK_THREADS, the cell models and expect_pass and expect_fail.

POPPY ?= poppy
CHECK_SIM = $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_THREADS) --cache $(CHECKS)/poppy

# The netlists run from X on the kit's cell models, without their specify blocks.
NETLIST_SIM = $(CHECK_SIM) -nospecify $(CELL_MODELS) sim/fakeram7_64x256.sv

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad latency latency-bad

# scan shift through every chain
scan-shift: scan-chains $(CELL_MODELS)
	$(NETLIST_SIM) $(SCAN_NETLIST) $(CHECK_TB)/scan_shift_tb.sv --top scan_shift_tb +chains=$(CHECKS)/scan/chains.hex \
	  > $(CHECKS)/scan/shift.log 2>&1; \
	  status=$$?; grep -E '^chain' $(CHECKS)/scan/shift.log; $(call expect_pass,scan_shift,$(CHECKS)/scan/shift.log)

scan-shift-bad: scan-chains $(CELL_MODELS)
	sed -f tests/cases/scan_shift/damage.sed $(SCAN_NETLIST) > $(CHECKS)/scan/damaged.v
	! cmp -s $(SCAN_NETLIST) $(CHECKS)/scan/damaged.v
	$(NETLIST_SIM) $(CHECKS)/scan/damaged.v $(CHECK_TB)/scan_shift_tb.sv --top scan_shift_tb +chains=$(CHECKS)/scan/chains.hex \
	  > $(CHECKS)/scan/shift_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,scan_shift,$(CHECKS)/scan/shift_bad.log)

# four-state reset, RTL and synthesized netlist
reset-x: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset
	$(CHECK_SIM) $(CHECK_MODELS) $(CHECK_RTL) $(CHECK_TB)/reset_x_tb.sv --top reset_x_tb +design=rtl \
	  > $(CHECKS)/reset/rtl.log 2>&1; \
	  status=$$?; $(call expect_pass,reset_x,$(CHECKS)/reset/rtl.log)
	$(NETLIST_SIM) $(RESET_NETLIST) $(CHECK_TB)/reset_x_tb.sv --top reset_x_tb +design=$(notdir $(RESET_NETLIST)) \
	  > $(CHECKS)/reset/netlist.log 2>&1; \
	  status=$$?; $(call expect_pass,reset_x,$(CHECKS)/reset/netlist.log)

RESET_BAD_RTL = $(patsubst $(CHECK_SOURCES)rtl/sfb.sv,$(CHECKS)/reset/bad/sfb.sv,$(CHECK_RTL))
reset-x-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset/bad
	sed -f tests/cases/reset_x/damage.sed $(CHECK_SOURCES)rtl/sfb.sv > $(CHECKS)/reset/bad/sfb.sv
	sed -f tests/cases/reset_x/damage.sed $(RESET_NETLIST) > $(CHECKS)/reset/bad/netlist.v
	! cmp -s $(CHECK_SOURCES)rtl/sfb.sv $(CHECKS)/reset/bad/sfb.sv
	! cmp -s $(RESET_NETLIST) $(CHECKS)/reset/bad/netlist.v
	$(CHECK_SIM) $(CHECK_MODELS) $(RESET_BAD_RTL) $(CHECK_TB)/reset_x_tb.sv --top reset_x_tb +design=rtl \
	  > $(CHECKS)/reset/rtl_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,reset_x,$(CHECKS)/reset/rtl_bad.log)
	$(NETLIST_SIM) $(CHECKS)/reset/bad/netlist.v $(CHECK_TB)/reset_x_tb.sv --top reset_x_tb +design=$(notdir $(RESET_NETLIST)) \
	  > $(CHECKS)/reset/netlist_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,reset_x,$(CHECKS)/reset/netlist_bad.log)

# coefficient address to DAC output latency
latency:
	@mkdir -p $(CHECKS)/latency
	$(CHECK_SIM) $(CHECK_MODELS) $(CHECK_RTL) $(CHECK_TB)/latency_tb.sv --top latency_tb > $(CHECKS)/latency/rtl.log 2>&1; \
	  status=$$?; grep -E '^lane' $(CHECKS)/latency/rtl.log; $(call expect_pass,latency,$(CHECKS)/latency/rtl.log)

LATENCY_BAD_RTL = $(patsubst $(CHECK_SOURCES)rtl/sfb_mac_lane.sv,$(CHECKS)/latency/bad/sfb_mac_lane.sv,$(CHECK_RTL))
latency-bad:
	@mkdir -p $(CHECKS)/latency/bad
	sed -f tests/cases/latency/damage.sed $(CHECK_SOURCES)rtl/sfb_mac_lane.sv > $(CHECKS)/latency/bad/sfb_mac_lane.sv
	! cmp -s $(CHECK_SOURCES)rtl/sfb_mac_lane.sv $(CHECKS)/latency/bad/sfb_mac_lane.sv
	$(CHECK_SIM) $(CHECK_MODELS) $(LATENCY_BAD_RTL) $(CHECK_TB)/latency_tb.sv --top latency_tb > $(CHECKS)/latency/rtl_bad.log 2>&1; \
	  status=$$?; $(call expect_fail,latency,$(CHECKS)/latency/rtl_bad.log)
