# What the metal-only change breaks, judged on sign-off's extraction of the patched block,
# written as a repair patch that uses spares alone

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] metal_eco.tcl]

open_stage_corners events_patch
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sign-off's parasitics of the patched block, each corner's own in both modes
foreach {scene file} {slow SS.spef shift_slow SS.spef fast FF.spef shift_fast FF.spef} {
    set parasitics_file $::env(SIGNOFF_PARASITICS)/$file
    if {![file exists $parasitics_file]} { error "sign-off's parasitics $parasitics_file are missing" }
    read_spef -corner $scene $parasitics_file
}
read_modes

# METAL_HOLD_MARGIN raises the margin for a trial of the repair itself, never for the release.
set hold_margin $final_hold_margin
if {[info exists ::env(METAL_HOLD_MARGIN)]} { set hold_margin $::env(METAL_HOLD_MARGIN) }

set findings {}
foreach scene {slow shift_slow} {
    set slack [worst_slack -max -scene $scene]
    puts [format "setup %s %.1f ps" $scene $slack]
    if {$slack < 0} { lappend findings [format "setup %s %.1f ps" $scene $slack] }
}
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limits [regexp -all -line {\((VIOLATED|violated)\)|VIOLATED} $electrical]
if {$limits} { lappend findings "$limits slew, capacitance or fanout violations" }

# Each endpoint under the hold margin takes the nearest unused spare buffer within the
# control reach, in front of its data pin. Spares only ever add delay here, so setup and
# the limits are judged first and never repaired.
set reach [expr {20.0 * $dbu}]
set taken {}
set repairs {}
set unmended {}
foreach scene {fast shift_fast slow shift_slow} {
    set slack [worst_slack -min -scene $scene]
    puts [format "hold %s %.1f ps" $scene $slack]
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin -group_path_count 50 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[dict exists $repairs $name]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [inst_center $inst] x y
        set best ""
        set best_distance $reach
        foreach spare [$block getInsts] {
            set spare_name [$spare getName]
            if {![regexp {^spare12_c\d+_buf[24]$} $spare_name] || $spare_name in $taken} continue
            if {[[$spare findITerm Y] getNet] ne "NULL"} continue
            lassign [inst_center $spare] sx sy
            set distance [expr {hypot($sx - $x, $sy - $y)}]
            if {$distance < $best_distance} {
                set best $spare_name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend unmended [format "hold %s %.1f ps at %s: no unused spare buffer within 20 um" $scene [get_property $path slack] $name]
            continue
        }
        lappend taken $best
        # The database keeps the escaped brackets of a register name, and the patch's
        # procedures take the name as the netlist spells it.
        dict set repairs $name [list $best [string map {\\[ [ \\] ]} [$inst getName]] [lindex [split $name /] end] \
            $scene [get_property $path slack]]
        puts [format "hold %s %.1f ps at %s: %s, %.1f um away" $scene [get_property $path slack] $name $best [expr {$best_distance / $dbu}]]
    }
}

set patch_file $build_dir/events_repair_patch.tcl
if {[info exists ::env(METAL_REPAIR_PATCH)]} { set patch_file $::env(METAL_REPAIR_PATCH) }
set out [open $patch_file w]
puts $out "# Repair patch of the metal-only change, written by flow/events_findings.tcl"
dict for {name repair} $repairs {
    lassign $repair spare instance pin scene slack
    set tag [regsub -all {[^A-Za-z0-9]+} $instance _]_$pin
    puts $out [format "# hold before %s %.1f ps" $scene $slack]
    puts $out "set data \[take_pin {$instance} $pin\]"
    puts $out "use_spare $spare BUF \[list A \$data Y hold_$tag\]"
    puts $out "\[find_pin {$instance} $pin\] connect \[new_net hold_$tag\]"
}
close $out
puts "metal repair: [dict size $repairs] hold repairs with spare buffers, [llength $unmended] endpoints without one"
foreach line [lrange $unmended 0 19] { puts "metal repair: $line" }

# A trial at a raised margin only shows the path; the release stops on any miss left.
if {![info exists ::env(METAL_HOLD_MARGIN)]} { lappend findings {*}$unmended }
if {[llength $findings]} { error "metal repair: left without a repair in spares and wiring: [join $findings {; }]" }
