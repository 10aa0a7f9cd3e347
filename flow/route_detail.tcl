# Detailed route, fill, and timing on extracted parasitics

source [file join [file dirname [info script]] corners.tcl]

open_stage_corners route_global
set_routing_layers -signal $signal_layers -clock $clock_layers

# route
detailed_route -output_drc $reports_dir/route_detail_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1

# hold on extracted wires
# Detours of the detailed route can take a few picoseconds from hold paths that had the
# margin at global route, so hold is repaired once more and the touched nets rerouted.
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_worst_slack -min
report_hold_classes $reports_dir/route_detail_hold_before.txt "route_detail: FF hold before repair" $final_hold_margin
report_hold_loss $reports_dir/route_global_hold_slacks.txt "route_detail: since global route"
global_route -start_incremental
repair_timing -hold -hold_margin $final_hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports_dir/route_detail_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
check_antennas -report_file $reports_dir/route_detail_antennas.txt

# fill
# Filler cells carry only the rails, so they go in after routing.
filler_placement $filler_masters
global_connect
check_placement -verbose

# checks
check_macros
check_supply
check_routing $reports_dir/route_detail_check.rpt
save_stage route_detail
write_def $build_dir/route_detail.def
write_verilog $build_dir/route_detail.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/route_detail_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports_dir/route_detail_hold_ends.txt
report_hold_classes $reports_dir/route_detail_hold_after.txt "route_detail: FF hold after repair" $final_hold_margin 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports_dir/route_detail_paths.txt
