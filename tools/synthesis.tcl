# Synthesis of sfb with gatesyn
# The environment gives RTL_FILES, SDC_FILE, THREADS, NETLIST, STAGES_DIR and REPORTS_DIR.

source flow/settings.tcl

set_thread_count $env(THREADS)

# The SRAM's Liberty comes last, since the first file sets the units.
foreach file $slow_libs {
    read_liberty $file
}
set_dont_use $dont_use_cells

read_rtl -top sfb $env(RTL_FILES)

# Registers keep their names and count, so that the rtl and crossing checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir constraints $env(SDC_FILE)

synthesize -effort high -stages $env(STAGES_DIR)

report_results > $env(REPORTS_DIR)/synth_results.txt
report_estimate -path_count 4 > $env(REPORTS_DIR)/synth_estimate.txt
report_cell_usage > $env(REPORTS_DIR)/synth_cells.txt
report_checks -path_count 20 > $env(REPORTS_DIR)/synth_paths.txt
write_register_record $env(REPORTS_DIR)/synth_registers.tsv
write_netlist $env(NETLIST)
