# Repair of the block with its spare cells, on sign-off's own extraction of it, with new cells only

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
set eco_prefix eco12_

open_stage_corners spares
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set wires_before [wire_signatures]
freeze_layout
keep_frozen_logic

# sign-off's parasitics of the block with its spares, each corner's own in both modes
foreach {scene file} {slow SS.spef shift_slow SS.spef fast FF.spef shift_fast FF.spef} {
    set parasitics_file $::env(SIGNOFF_PARASITICS)/$file
    if {![file exists $parasitics_file]} { error "sign-off's parasitics $parasitics_file are missing" }
    read_spef -corner $scene $parasitics_file
}
read_modes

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
    # The spare flops and clock gates are new sinks of clock leaves and move their arrivals,
    # so hold is judged at SS as well as at FF, as sign-off judges it.
    foreach scene {fast shift_fast slow shift_slow} {
        set slack [worst_slack -min -scene $scene]
        if {$slack < $::final_hold_margin} { lappend findings [format "hold %s %.1f ps" $scene $slack] }
    }
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set limits [regexp -all -line {\((VIOLATED|violated)\)|VIOLATED} $electrical]
    if {$limits} { lappend findings "$limits slew, capacitance or fanout violations" }
    return $findings
}

# Endpoints whose hold slack lies under the margin in any scene
proc hold_endpoints {margin} {
    set pins {}
    foreach scene {fast shift_fast slow shift_slow} {
        foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
        }
    }
    return $pins
}

set eco_hold_cell BUFx2_ASAP7_75t_L
set findings [eco_findings]
set repaired_nets {}
set removed_fill {}
set named {}
if {![llength $findings]} {
    puts "eco: nothing to repair on the block with its spares; it is written out unchanged"
}

# A pass judges on sign-off's extraction at first and on the stage's own after that, since
# a hold buffer placed in fill and routed can leave its endpoint a picosecond short.
for {set pass 1} {[llength $findings] && $pass <= 3} {incr pass} {
    puts "eco: to repair in pass $pass: [join $findings {; }]"
    set repaired_nets {}
    set before [lmap inst [$block getInsts] { $inst getName }]
    set known_nets {}
    foreach net [$block getNets] { dict set known_nets [$net getName] 1 }

    # repair
    # The frozen cells are locked and kept from resizing, so the repair can only add
    # cells, and size the ECO's own. New cells stand where the repair put them until
    # they take spans of fill nearby.
    global_route -start_incremental
    repair_design_with_enable
    repair_timing -setup -setup_margin 0 {*}$eco_repair_options

    # As in the repair of 1.1, each endpoint under the hold margin gets a delay buffer of
    # its own, placed at the endpoint and moved into fill below.
    for {set round 1} {$round <= 4} {incr round} {
        set endpoints [hold_endpoints $final_hold_margin]
        if {![llength $endpoints]} break
        foreach pin $endpoints {
            set cell [$pin instance]
            set inst [sta::sta_to_db_inst $cell]
            set frozen [dict exists $::frozen_state [$inst getName]]
            if {$frozen} { unset_dont_touch $cell }
            set box [$inst getBBox]
            set place [list [expr {[$box xMin] / double([$block getDefUnits])}] [expr {[$box yMin] / double([$block getDefUnits])}]]
            insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location $place \
                -buffer_name ${eco_prefix}hold -net_name ${eco_prefix}hold_net
            if {$frozen} { set_dont_touch $cell }
            puts "eco: hold buffer before [get_full_name $pin] in pass $pass, round $round"
        }
    }

    # new cells get the repair's prefix, apart from the spares
    set known {}
    foreach name $before { dict set known $name 1 }
    set added {}
    set aim {}
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} continue
        if {![string match $eco_prefix* [$inst getName]]} { $inst rename $eco_prefix[$inst getName] }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            if {![string match $eco_prefix* [$net getName]] && ![dict exists $known_nets [$net getName]]} {
                $net rename $eco_prefix[$net getName]
            }
            if {[lsearch -exact $repaired_nets $net] < 0} { lappend repaired_nets $net }
        }
        set box [$inst getBBox]
        dict set aim $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend added $inst
    }
    # repair cells that the repair resized keep their place if it is still legal
    foreach inst [$block getInsts] {
        if {![string match $eco_prefix* [$inst getName]] || [lsearch -exact $added $inst] >= 0} continue
        if {![dict exists $::frozen_state [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne [lindex [dict get $::frozen_state [$inst getName]] 0]} {
            set box [$inst getBBox]
            dict set aim $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            $inst setPlacementStatus PLACED
            lappend added $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend repaired_nets [$iterm getNet] }
            }
        }
    }
    lappend removed_fill {*}[place_in_fill $added $aim]
    check_placement -verbose
    lappend named {*}[route_changed_nets $repaired_nets $reports_dir/spares_repair_drc.rpt]
    filler_placement -prefix ${eco_prefix}FILLER_ $filler_masters
    global_connect
    check_placement -verbose
    check_routing $reports_dir/spares_repair_check.rpt

    set findings [eco_findings 1]
}
if {[llength $findings]} {
    foreach scene {fast shift_fast slow shift_slow} { report_checks -path_delay min -scene $scene -format full_clock_expanded }
    error "eco: left after repair: [join $findings {; }]"
}

# changes
release_layout
report_changes $reports_dir/spares_repair_changes.txt $wires_before
if {[llength $removed_fill] || [llength $named]} {
    set out [open $reports_dir/spares_repair_changes.txt a]
    foreach name $removed_fill { puts $out "fill removed $name" }
    foreach name $named { puts $out "named by the router $name" }
    close $out
}

# checks
check_macros
check_supply
save_stage spares_repair
write_def $build_dir/spares_repair.def
write_verilog $build_dir/spares_repair.v

report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/spares_repair_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports_dir/spares_repair_hold_ends.txt
