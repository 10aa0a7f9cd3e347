# Global placement

source [file join [file dirname [info script]] stage.tcl]

open_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

# checks
# The scan inputs are open until the stitch, which runs the full constraint check.
global_connect
estimate_parasitics -placement
check_macros
check_supply 0
report_worst_slack -max
report_tns
save_stage place_global
