# Synthesis of one unit of sfb for its equivalence proof
# The environment gives UNIT_TOP, UNIT_PARAMETERS, RTL_FILES, PERIOD_PS, THREADS, NETLIST and STAGES_DIR.

source flow/settings.tcl

set_thread_count $env(THREADS)

foreach file $slow_libs {
    read_liberty $file
}
set_dont_use $dont_use_cells

set parameters {}
foreach parameter $env(UNIT_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $env(UNIT_TOP) {*}$parameters $env(RTL_FILES)

# as in the synthesis of the block, so that registers pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -period $env(PERIOD_PS) -stages $env(STAGES_DIR)

write_netlist $env(NETLIST)
