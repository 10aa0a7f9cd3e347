# Global route, with repair on the routed estimates

source [file join [file dirname [info script]] corners.tcl]

open_stage_corners cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# route
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment
global_route -congestion_report_file $reports_dir/route_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair
global_route -start_incremental
repair_design_with_enable $route_design_margin
repair_timing -setup -setup_margin $route_setup_margin
report_hold_classes $reports_dir/route_global_hold_before.txt "route_global: FF hold before repair" $route_hold_margin
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/route_global_congestion.rpt

# antennas
# The kit's technology LEF has no antenna rules, so the check is run for the record.
check_antennas -report_file $reports_dir/route_global_antennas.txt

# checks
global_connect
estimate_parasitics -global_routing
check_macros
check_supply
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/route_global_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports_dir/route_global_hold_ends.txt
report_hold_classes $reports_dir/route_global_hold_after.txt "route_global: FF hold after repair" $route_hold_margin 1
write_hold_slacks $reports_dir/route_global_hold_slacks.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports_dir/route_global_paths.txt
save_stage route_global
