# Hold slack and hold buffers by class of path

# Classes follow the causes that call for hold repair. A path from an input port counts
# as a port path whatever it ends on, and a shift-mode path between the two clocks as a
# crossing whatever its end.
set hold_classes {
    scan_shift    "scan paths, Q to SI and lockup latches"
    shift_between "shift mode, between core_clk and reg_clk"
    shift_other   "shift mode, other paths"
    sram_input    "SRAM input pins"
    input_port    "input ports at their 0 ps minimum budget"
    core_clk      "functional core_clk paths"
    reg_clk       "functional reg_clk paths"
    func_between  "functional, between the clocks"
}

proc hold_class {path_end mode} {
    set start [$path_end startpoint]
    set end [$path_end pin]
    if {[$start is_top_level_port]} { return input_port }
    set end_cell [[get_cells -of_objects $end] liberty_cell]
    if {$end_cell ne "NULL" && [get_name $end_cell] eq $::macro_master} { return sram_input }
    set start_clock [$path_end startpoint_clock]
    set end_clock [$path_end target_clk]
    set same [expr {$start_clock ne "NULL" && $end_clock ne "NULL" && [get_name $start_clock] eq [get_name $end_clock]}]
    set scan_end [expr {[get_name $end] eq "SI" || [get_name $end_cell] eq $::lockup_master}]
    if {$mode eq "shift" && !$same} { return shift_between }
    if {$scan_end} { return scan_shift }
    if {$mode eq "shift"} { return shift_other }
    if {!$same} { return func_between }
    return [get_name $start_clock]
}

# Endpoints below the margin in each scene, with the worst slack of each class
proc hold_endpoints_by_class {margin} {
    set counts {}
    foreach {scene mode} {fast func shift_fast shift slow func shift_slow shift} {
        set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        foreach path_end $ends {
            set class [hold_class $path_end $mode]
            set slack [expr {[$path_end slack] * 1e12}]
            dict incr counts $class,$scene,below
            if {$slack < 0} { dict incr counts $class,$scene,negative }
            if {![dict exists $counts $class,$scene,worst] || $slack < [dict get $counts $class,$scene,worst]} {
                dict set counts $class,$scene,worst $slack
            }
        }
    }
    return $counts
}

# A chain of hold buffers is charged to the class of the worst hold path through its
# last buffer, in whichever scene that path is worse.
proc hold_buffers_by_class {} {
    set block [ord::get_db_block]
    set chains 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set onward [lmap iterm [[$output getNet] getITerms] {
            expr {[string match hold* [[$iterm getInst] getName]] && [$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $onward]} continue
        incr chains
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        set worst ""
        foreach {scene mode} {fast func shift_fast shift slow func shift_slow shift} {
            set path_end [lindex [find_timing_paths -path_delay min -scenes $scene -through $pin] 0]
            if {$path_end eq "" || [$path_end is_unconstrained]} continue
            if {$worst eq "" || [$path_end slack] < [lindex $worst 0]} {
                set worst [list [$path_end slack] [hold_class $path_end $mode]]
            }
        }
        set class [expr {$worst eq "" ? "unconstrained" : [lindex $worst 1]}]
        dict lappend chain_ends $class $inst
    }
    # every buffer of a chain goes to the class of its last one
    set total 0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { incr total }
    }
    return [list $chains $total [expr {[info exists chain_ends] ? $chain_ends : {}}]]
}

proc count_chain {inst} {
    set length 1
    while 1 {
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} { return $length }
        set inst [$driver getInst]
        incr length
    }
}

proc report_hold_classes {file title margin {buffers 0}} {
    set counts [hold_endpoints_by_class $margin]
    set lines [list $title [format "%-44s %-11s %9s %9s %10s" class scene "below $margin" "below 0" "worst ps"]]
    foreach {class label} $::hold_classes {
        foreach scene {fast shift_fast slow shift_slow} {
            if {![dict exists $counts $class,$scene,below]} continue
            set negative [expr {[dict exists $counts $class,$scene,negative] ? [dict get $counts $class,$scene,negative] : 0}]
            lappend lines [format "%-44s %-11s %9d %9d %10.1f" $label $scene \
                [dict get $counts $class,$scene,below] $negative [dict get $counts $class,$scene,worst]]
        }
    }
    if {$buffers} {
        lassign [hold_buffers_by_class] chains total chain_ends
        lappend lines "" [format "hold buffers: %d in %d chains" $total $chains]
        set charged 0
        foreach {class label} [concat $::hold_classes {unconstrained "no constrained path through the chain"}] {
            if {![dict exists $chain_ends $class]} continue
            set count 0
            foreach inst [dict get $chain_ends $class] { incr count [count_chain $inst] }
            incr charged $count
            lappend lines [format "%-44s %6d buffers in %5d chains" $label $count [llength [dict get $chain_ends $class]]]
        }
        if {$charged != $total} { lappend lines [format "%-44s %6d buffers" "not in a chain that ends" [expr {$total - $charged}]] }
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

# Hold slack of every endpoint within reach of a repair, in the fast scenes, to compare
# one stage's wires with the next.
proc write_hold_slacks {file {reach 30}} {
    set out [open $file w]
    foreach scene {fast shift_fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $reach] {
            puts $out [format "%s %s %.3f" $scene [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
        }
    }
    close $out
}

# What the endpoints of an earlier stage lost since, from the earlier file and this
# stage's timing; a loss is a drop in slack.
proc report_hold_loss {file title} {
    set in [open $file]
    set losses {}
    while {[gets $in line] >= 0} {
        lassign $line scene pin earlier
        set endpoint [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
        set path_end [lindex [find_timing_paths -path_delay min -scenes $scene -to $endpoint] 0]
        if {$path_end eq ""} continue
        lappend losses [expr {$earlier - [$path_end slack] * 1e12}]
    }
    close $in
    set losses [lsort -real -decreasing $losses]
    set count [llength $losses]
    if {!$count} { error "no endpoints to compare in $file" }
    set percentile [lindex $losses [expr {int(0.01 * $count)}]]
    set mean [expr {[tcl::mathop::+ {*}$losses] / $count}]
    puts [format "%s: %d endpoints, hold slack lost: worst %.1f ps, 99th percentile %.1f ps, mean %.1f ps" \
        $title $count [lindex $losses 0] $percentile $mean]
}
