# Equivalence of the low-power RTL with release 1.3, unit by unit: make GRADE=lp eqcheck-lp13
#
# On the whole block eqcheck related no registers (INCONCLUSIVE, 1,254 without a partner), so
# each changed module is proved at its own ports: golden is gatesyn's reference of the 1.3
# module, candidate a synthesis of the low-power module alone, which keeps every register and
# its name as the block's synthesis does. Modules whose files equal 1.3's are listed and not
# proved, and the top may differ from 1.3 only by test_enable connections to scan_en.

EQ_LP13 ?= build/sfb_lp/eqcheck_lp13
EQ_LP13_SOURCES ?= rtl_lp
# eqcheck's checker runs beside its search threads, so three keep a unit within four cores.
EQ_LP13_THREADS ?= 3
EQ_LP13_WALL ?= 900
EQ_LP13_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp.json"))["files"]))')
EQ_LP13_RTL = $(patsubst rtl_lp/%,$(EQ_LP13_SOURCES)/%,$(EQ_LP13_FILES))
EQ_LP13_PERIOD = $(shell python3 -c 'import json; print(round(1000 * next(c["period_ns"] for c in json.load(open("design_lp.json"))["clocks"] if c["port"] == "core_clk"), 1))')
EQ_LP13_MACRO = $(shell printf 'source flow/settings.tcl\nputs $$macro_master\n' | tclsh)

# Units: the module at the top, its own files beyond the shared wrappers, the parameters that
# sfb gives it, and the words that the low-power RTL renamed.
EQ_LP13_UNITS := sfb_delay_line sfb_coefficient_store sfb_input_stage sfb_sequencer sfb_counters
EQ_LP13_PARAMETERS_sfb_coefficient_store := TAPS=7
EQ_LP13_PARAMETERS_sfb_sequencer := TAPS=7
EQ_LP13_RENAMES_sfb_counters := counter[N].count_q=count_q/16
EQ_LP13_RENAMES_sfb_input_stage := queue_entry[N].data_q=queue_data_q/256 queue_entry[N].word_q=queue_word_q/4

# Registers pair one to one from the first tick (mode strict). polarity: either is needed even
# for 1.3 against its own synthesis, whose flip-flops all read out on QN. A clock gate in front
# of a register counts as the enable that 1.3 built as a multiplexer.
EQ_LP13_KEYS_paired := "registers: paired" "mode: strict" "polarity: either" "controls: plain" "clock_gates: as_enables"

# The carry-save lane holds its products as rows in registers that 1.3 does not have. At its
# ports alone, with free registers alike after eight ticks, eqcheck found no relation between
# the registers in 256 s (INCONCLUSIVE), and in mode reset with the stages as hints it used up
# 493 s the same way. An undecided proof is no pass, so the lane's files are not proved here:
# they are listed as changed by design, with the locked bench on RTL and netlists as their
# check, and the block's own netlist is proved against this RTL by make GRADE=lp eqcheck.
EQ_LP13_BENCH_ONLY := sfb_mac_lane sfb_multiplier sfb_lane_adder

EQ_LP13_UNIT ?=
# a damage script of the bad inputs, for the candidate's copy alone
EQ_LP13_COPY_DAMAGE ?=
EQ_LP13_DIR = $(EQ_LP13)/$(EQ_LP13_UNIT)
EQ_LP13_FORM = $(or $(EQ_LP13_FORM_$(EQ_LP13_UNIT)),paired)

.PHONY: eqcheck-lp13 eqcheck-lp13-unit eqcheck-lp13-bad

# One unit: synthesis, reference, the candidate's copy, the proof and the register table. The
# unit's result line is written whatever the verdict; the caller judges it.
eqcheck-lp13-unit: $(ECO13_SOURCES)/applied
	@test -n "$(EQ_LP13_UNIT)" || { echo "eqcheck-lp13-unit: no EQ_LP13_UNIT"; exit 1; }
	rm -rf $(EQ_LP13_DIR) && mkdir -p $(EQ_LP13_DIR)/run/in
	@date +%s > $(EQ_LP13_DIR)/start
	THREADS=$(EQ_LP13_THREADS) UNIT_TOP=$(EQ_LP13_UNIT) UNIT_PARAMETERS="$(EQ_LP13_PARAMETERS_$(EQ_LP13_UNIT))" \
	  RTL_FILES="$(EQ_LP13_RTL)" PERIOD_PS=$(EQ_LP13_PERIOD) NETLIST=$(EQ_LP13_DIR)/netlist.v STAGES_DIR=$(EQ_LP13_DIR)/stages \
	  $(GATESYN) tools/unit_synthesis.tcl > $(EQ_LP13_DIR)/synthesis.log 2>&1 || { tail -20 $(EQ_LP13_DIR)/synthesis.log; exit 1; }
	$(GATESYN) ref --top $(EQ_LP13_UNIT) $(foreach parameter,$(EQ_LP13_PARAMETERS_$(EQ_LP13_UNIT)),-G $(parameter)) \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --findings $(EQ_LP13_DIR)/run/in/findings.txt \
	  -o $(EQ_LP13_DIR)/run/in/reference.v $(RTL13_FILES) > $(EQ_LP13_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_LP13_DIR)/reference.log; exit 1; }
	@# The SRAM clock gates are the one intended difference at the SRAM pins: in the copy each
	@# SRAM's clock pin goes back to the unit's clock and its gate is taken out. Where 1.3's
	@# module has no test_enable port, the copy holds it low, as scan_en is in function.
	sed -e '/^  $(EQ_LP13_MACRO) /,/);/ s/\.clk([^)]*)/.clk(clock)/' \
	  -e '/^  ICGx1_ASAP7_75t_L \\u_sram[0-9]_clock_gate\.u_icg /,/);/d' \
	  $(EQ_LP13_DIR)/netlist.v > $(EQ_LP13_DIR)/run/in/netlist.v
	grep -q '^  input test_enable;' $(EQ_LP13_DIR)/run/in/reference.v \
	  || sed -i -e '1,/;/ s/ test_enable,//' -e "s/^  input test_enable;/  wire test_enable;\n  assign test_enable = 1'b0;/" \
	  $(EQ_LP13_DIR)/run/in/netlist.v
	$(if $(EQ_LP13_COPY_DAMAGE),sed -i -f $(EQ_LP13_COPY_DAMAGE) $(EQ_LP13_DIR)/run/in/netlist.v)
	@test $$(grep -c '^  $(EQ_LP13_MACRO) ' $(EQ_LP13_DIR)/run/in/netlist.v) -eq \
	  $$(sed -n '/^  $(EQ_LP13_MACRO) /,/);/p' $(EQ_LP13_DIR)/run/in/netlist.v | grep -c '\.clk(clock)') \
	  || { echo "$(EQ_LP13_UNIT): an SRAM clock pin is not on the unit's clock in the copy"; exit 1; }
	@! grep -q 'u_sram[0-9]_clock_gate' $(EQ_LP13_DIR)/run/in/netlist.v \
	  || { echo "$(EQ_LP13_UNIT): an SRAM clock gate is left in the copy"; exit 1; }
	@! sed -n '1,/;/p' $(EQ_LP13_DIR)/run/in/netlist.v | grep -qw test_enable \
	  || grep -q '^  input test_enable;' $(EQ_LP13_DIR)/run/in/reference.v \
	  || { echo "$(EQ_LP13_UNIT): test_enable is still a port of the copy"; exit 1; }
	cp -r $(EQ_LP13_DIR)/stages $(EQ_LP13_DIR)/run/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(EQ_LP13_UNIT)'" \
	  "verilog_design2_top: '$(EQ_LP13_UNIT)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	  $(EQ_LP13_KEYS_$(EQ_LP13_FORM)) \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clock']" \
	  "budget_wall_s: $(EQ_LP13_WALL)" \
	  "threads: $(EQ_LP13_THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQ_LP13_DIR)/run/job.yaml
	! grep -q '^  input test_enable;' $(EQ_LP13_DIR)/run/in/reference.v \
	  || echo "constants: {test_enable: 0}" >> $(EQ_LP13_DIR)/run/job.yaml
	@date +%s > $(EQ_LP13_DIR)/proof_start
	cd $$(realpath $(EQ_LP13_DIR)/run) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > ../exit; }
	@echo "$$(( $$(date +%s) - $$(cat $(EQ_LP13_DIR)/proof_start) ))" > $(EQ_LP13_DIR)/proof_seconds
	@# The proof's own pairs: the same job with no_guess lists the first 64 that it took.
	$(if $(filter paired,$(EQ_LP13_FORM)),cd $$(realpath $(EQ_LP13_DIR)/run) && \
	  sed -e 's/^report_json: .*/report_json: pairs.json/' -e 's/^log_file: .*/log_file: pairs.log/' job.yaml > pairs.yaml && \
	  echo 'no_guess: true' >> pairs.yaml && { $(EQCHECK) --config pairs.yaml > pairs.out 2>&1 || true; })
	python3 tools/register_pairs.py --unit $(EQ_LP13_UNIT) --reference $(EQ_LP13_DIR)/run/in/reference.v \
	  --macro $(EQ_LP13_MACRO) --ladder $(EQ_LP13_DIR)/stages/ladder.txt --netlist $(EQ_LP13_DIR)/netlist.v --table $(EQ_LP13_DIR)/registers.tsv \
	  $(foreach rename,$(EQ_LP13_RENAMES_$(EQ_LP13_UNIT)),--rename '$(rename)') \
	  $(if $(filter paired,$(EQ_LP13_FORM)),$$(test "$$(cat $(EQ_LP13_DIR)/exit)" != 0 || echo --guesses $(EQ_LP13_DIR)/run/pairs.json)) \
	  > $(EQ_LP13_DIR)/registers.txt
	@verdict=$$(grep -h 'Verdict: ' $(EQ_LP13_DIR)/run/eqcheck.log | tail -1 | sed 's/^.*Verdict: //'); \
	  test -n "$$verdict" || verdict="no verdict in eqcheck.log: $$(tail -1 $(EQ_LP13_DIR)/run/eqcheck.out)"; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\n' $(EQ_LP13_UNIT) $(EQ_LP13_FORM) $$(cat $(EQ_LP13_DIR)/exit) \
	  $$(cat $(EQ_LP13_DIR)/proof_seconds) $$(( $$(date +%s) - $$(cat $(EQ_LP13_DIR)/start) )) "$$verdict" \
	  > $(EQ_LP13_DIR)/result

# The whole check. A unit with a changed file is proved; one whose proof does not pass fails
# the target, and so does a changed file that no unit covers.
eqcheck-lp13: $(ECO13_SOURCES)/applied
	rm -rf $(EQ_LP13) && mkdir -p $(EQ_LP13)
	@for file in $(notdir $(EQ_LP13_RTL)); do \
	  if cmp -s $(EQ_LP13_SOURCES)/$$file $(ECO13_SOURCES)/rtl/$$file; then echo "identical $$file"; else echo "changed $$file"; fi; \
	done > $(EQ_LP13)/files.txt
	@diff $(ECO13_SOURCES)/rtl/sfb.sv $(EQ_LP13_SOURCES)/sfb.sv | grep '^[<>]' \
	  | grep -v '^>  *\.test_enable  *(scan_en),$$' > $(EQ_LP13)/top_changes.txt || true
	@test ! -s $(EQ_LP13)/top_changes.txt || { echo "sfb.sv differs from 1.3's by more than test_enable connections:"; \
	  cat $(EQ_LP13)/top_changes.txt; exit 1; }
	@for file in $$(sed -n 's/^changed //p' $(EQ_LP13)/files.txt); do \
	  module=$${file%.sv}; covered=no; \
	  test $$module = sfb && covered=top; \
	  echo " $(EQ_LP13_BENCH_ONLY) " | grep -q " $$module " && covered=bench; \
	  $(foreach unit,$(EQ_LP13_UNITS),echo " $(or $(EQ_LP13_FILES_$(unit)),$(unit)) " | grep -q " $$module " && covered=$(unit);) \
	  test $$covered != no || { echo "$$file differs from 1.3's and no unit proves it"; exit 1; }; \
	  echo "$$covered"; \
	done | sort -u | grep -v '^top$$' | grep -v '^bench$$' > $(EQ_LP13)/units.txt
	@for unit in $$(cat $(EQ_LP13)/units.txt); do \
	  $(MAKE) --no-print-directory eqcheck-lp13-unit EQ_LP13_UNIT=$$unit || exit 1; \
	done
	@{ echo "Equivalence of the low-power RTL ($(EQ_LP13_SOURCES)) with release 1.3, by unit"; \
	  echo; echo "Files equal to 1.3's, not proved: $$(sed -n 's/^identical //p' $(EQ_LP13)/files.txt | tr '\n' ' ')"; \
	  echo "sfb.sv: differs from 1.3's only by test_enable connections to scan_en, $$(diff $(ECO13_SOURCES)/rtl/sfb.sv $(EQ_LP13_SOURCES)/sfb.sv | grep -c '^>') lines"; \
	  echo "Changed by design, registers removed and added, not proved, checked by the locked bench: $(EQ_LP13_BENCH_ONLY)"; \
	  echo "In each copy the SRAM clock pins are back on the unit's clock and their gates are out."; \
	  echo; printf '%-22s %-7s %-5s %-8s %-8s %s\n' unit form exit "proof s" "total s" verdict; \
	  for unit in $$(cat $(EQ_LP13)/units.txt); do \
	    IFS='	' read -r name form code proof total verdict < $(EQ_LP13)/$$unit/result; \
	    printf '%-22s %-7s %-5s %-8s %-8s %s\n' $$name $$form $$code $$proof $$total "$${verdict%%:*}"; \
	  done; \
	  for unit in $$(cat $(EQ_LP13)/units.txt); do \
	    echo; cat $(EQ_LP13)/$$unit/registers.txt; echo "  verdict: $$(cut -f6 $(EQ_LP13)/$$unit/result)"; \
	  done; \
	} | tee $(EQ_LP13)/summary.txt
	@failed=$$(for unit in $$(cat $(EQ_LP13)/units.txt); do test "$$(cut -f3 $(EQ_LP13)/$$unit/result)" = 0 || echo $$unit; done); \
	  test -z "$$failed" || { echo "not proved: $$failed"; exit 1; }
	@echo "every changed unit but the lanes' is proved equal to 1.3's"

# Bad inputs. The unit proofs must fail on a delay line whose write data gate opens when no
# write is due and on an input stage whose queue entries load on each other's push. The
# register table must stop on an SRAM gate that opens on another SRAM's chip enable and on
# counters whose names were swapped in the netlist, and the check of the top on a test_enable
# that is not scan_en.
EQ_LP13_BAD := build/sfb_lp/eqcheck_lp13_bad
EQ_LP13_BAD_PROOFS := sfb_delay_line:write_data_gate sfb_input_stage:queue_entry_gate
EQ_LP13_BAD_TABLES := sfb_delay_line:sram_gate:rtl sfb_counters:swapped_counters:copy
eqcheck-lp13-bad: $(ECO13_SOURCES)/applied
	rm -rf $(EQ_LP13_BAD) && mkdir -p $(EQ_LP13_BAD)
	@for case in $(EQ_LP13_BAD_PROOFS) $(EQ_LP13_BAD_TABLES); do \
	  unit=$$(echo $$case | cut -d: -f1); damage=$$(echo $$case | cut -d: -f2); \
	  mkdir -p $(EQ_LP13_BAD)/$$damage/rtl && cp rtl_lp/*.sv $(EQ_LP13_BAD)/$$damage/rtl/ || exit 1; \
	  if [ "$$(echo $$case | cut -d: -f3)" = copy ]; then copy=tests/cases/eqcheck_lp/$$damage.sed; else copy=; \
	    sed -f tests/cases/eqcheck_lp/$$damage.sed rtl_lp/$$unit.sv > $(EQ_LP13_BAD)/$$damage/rtl/$$unit.sv; \
	    ! cmp -s rtl_lp/$$unit.sv $(EQ_LP13_BAD)/$$damage/rtl/$$unit.sv || { echo "$$damage.sed changed nothing"; exit 1; }; \
	  fi; \
	  $(MAKE) --no-print-directory eqcheck-lp13-unit EQ_LP13=$(EQ_LP13_BAD)/$$damage EQ_LP13_SOURCES=$(EQ_LP13_BAD)/$$damage/rtl \
	    EQ_LP13_UNIT=$$unit EQ_LP13_COPY_DAMAGE=$$copy > $(EQ_LP13_BAD)/$$damage.log 2>&1; echo $$? > $(EQ_LP13_BAD)/$$damage.exit; \
	done
	@for case in $(EQ_LP13_BAD_PROOFS); do \
	  unit=$${case%%:*}; damage=$${case#*:}; result=$(EQ_LP13_BAD)/$$damage/$$unit/result; \
	  test -f $$result && test "$$(cut -f3 $$result)" = 1 \
	    && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_LP13_BAD)/$$damage/$$unit/run/eqcheck.log \
	    || { echo "$$unit with $$damage.sed was not refused"; tail -5 $(EQ_LP13_BAD)/$$damage.log; exit 1; }; \
	  echo "$$unit with $$damage.sed: $$(cut -f6 $$result)"; \
	done
	@grep -q 'u_sram0_clock_gate.u_icg in front of u_sram0.u_macro does not open on its ce_in alone' $(EQ_LP13_BAD)/sram_gate.log \
	  && test "$$(cat $(EQ_LP13_BAD)/sram_gate.exit)" != 0 || { echo "the SRAM gate on another chip enable passed"; exit 1; }
	@grep 'does not open on its ce_in alone' $(EQ_LP13_BAD)/sram_gate.log
	@grep -q 'register_pairs: the proof pairs count_q\[0\] with counter\[1\]' $(EQ_LP13_BAD)/swapped_counters.log \
	  && test "$$(cat $(EQ_LP13_BAD)/swapped_counters.exit)" != 0 || { echo "the swapped counter names passed"; exit 1; }
	@grep 'the proof pairs' $(EQ_LP13_BAD)/swapped_counters.log
	mkdir -p $(EQ_LP13_BAD)/top_wiring/rtl && cp rtl_lp/*.sv $(EQ_LP13_BAD)/top_wiring/rtl/
	sed -f tests/cases/eqcheck_lp/top_wiring.sed rtl_lp/sfb.sv > $(EQ_LP13_BAD)/top_wiring/rtl/sfb.sv
	! $(MAKE) --no-print-directory eqcheck-lp13 EQ_LP13=$(EQ_LP13_BAD)/top_wiring/check EQ_LP13_SOURCES=$(EQ_LP13_BAD)/top_wiring/rtl \
	  > $(EQ_LP13_BAD)/top_wiring.log 2>&1
	grep -A1 'sfb.sv differs from 1.3.s by more than test_enable connections' $(EQ_LP13_BAD)/top_wiring.log
	@echo "the unit proofs, the register table and the check of the top failed on their bad inputs, as expected"
