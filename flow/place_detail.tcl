# Repair and detailed placement

source [file join [file dirname [info script]] stage.tcl]

open_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# repair under ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# checks
global_connect
estimate_parasitics -placement
check_unconstrained
check_macros
check_supply
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/place_detail_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports_dir/place_detail_paths.txt
save_stage place_detail
write_def $build_dir/place_detail.def
write_verilog $build_dir/place_detail.v
