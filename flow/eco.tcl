# ECO on the routed block: repair what detailed routing left, route the changes again

source [file join [file dirname [info script]] corners.tcl]

open_stage_corners route_detail
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# sign-off's parasitics
# The routed block is judged on sign-off's own extraction of it, which read hold at FF
# up to 4 ps lower than the flow's on a few paths. The constraints are read again with
# it, so that the port budgets count from the mean arrival as sign-off finds it.
# The kit has one set of extraction rules, so sign-off's files for the two corners are
# the same wires and one of them serves every scene of both modes.
set parasitics_file $::env(SIGNOFF_PARASITICS)/SS.spef
if {![file exists $parasitics_file]} { error "sign-off's parasitics $parasitics_file are missing" }
read_spef $parasitics_file
read_modes

# What is left is judged in every scene: setup at SS and hold at FF in both modes, and
# the slew, capacitance and fanout limits.
proc eco_findings {{extract 0}} {
    if {$extract} {
        extract_parasitics -ext_model_file $::extraction_rules -for_timing
        read_modes
    }
    set findings {}
    foreach scene {slow shift_slow} {
        set slack [worst_slack -max -scene $scene]
        if {$slack < 0} { lappend findings [format "setup %s %.1f ps" $scene $slack] }
    }
    foreach scene {fast shift_fast} {
        set slack [worst_slack -min -scene $scene]
        if {$slack < 0} { lappend findings [format "hold %s %.1f ps" $scene $slack] }
    }
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set limits [regexp -all -line {\((VIOLATED|violated)\)|VIOLATED} $electrical]
    if {$limits} { lappend findings "$limits slew, capacitance or fanout violations" }
    return $findings
}

proc cell_list {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::filler_masters [[$inst getMaster] getName]] >= 0} continue
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

set findings [eco_findings]
set before [cell_list]
if {![llength $findings]} {
    puts "eco: nothing to repair on the routed block; it is written out unchanged"
} else {
    puts "eco: to repair: [join $findings {; }]"

    # repair
    # Fillers make way for new cells and come back once they are placed.
    remove_fillers
    global_route -start_incremental
    repair_design_with_enable
    repair_timing -setup
    repair_timing -hold {*}$hold_repair_options
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/eco_drc.rpt \
        -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
    filler_placement $filler_masters
    global_connect
    check_placement -verbose
    check_routing $reports_dir/eco_check.rpt

    set remaining [eco_findings 1]
    if {[llength $remaining]} { error "eco: left after repair: [join $remaining {; }]" }
}

# changes
set after [cell_list]
set added [lmap name [dict keys $after] { expr {[dict exists $before $name] ? [continue] : $name} }]
set removed [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]
set resized [lmap name [dict keys $after] {
    expr {[dict exists $before $name] && [dict get $before $name] ne [dict get $after $name] ? $name : [continue]}
}]
set out [open $reports_dir/eco_changes.txt w]
puts $out "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized"
foreach name $added { puts $out "added $name [dict get $after $name]" }
foreach name $removed { puts $out "removed $name [dict get $before $name]" }
foreach name $resized { puts $out "resized $name [dict get $before $name] -> [dict get $after $name]" }
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized"

# checks
check_macros
check_supply
save_stage eco
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/eco_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports_dir/eco_hold_ends.txt
