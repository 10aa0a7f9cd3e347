# Hold at the endpoints that a repair patch names, on the stage's own extraction

source [file join [file dirname [info script]] corners.tcl]

open_stage_corners $::env(METAL_STAGE)
extract_parasitics -ext_model_file $::extraction_rules -for_timing
read_modes

set margin $::env(METAL_HOLD_MARGIN)
set short 0
set handle [open $::env(METAL_REPAIR_PATCH)]
foreach line [split [read $handle] \n] {
    if {![regexp {^set data \[take_pin \{(.*)\} (\w+)\]$} $line -> name pin]} continue
    set endpoint [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
    set worst Inf
    foreach scene {fast shift_fast slow shift_slow} {
        set path [find_timing_paths -path_delay min -scene $scene -to $endpoint -group_path_count 1]
        if {[llength $path]} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    if {$worst < $margin} { incr short }
    puts [format "metal judge: %s/%s hold %.1f ps" $name $pin $worst]
}
close $handle
puts [format "metal judge: worst hold %.1f ps at FF, %.1f ps at SS, worst setup %.1f ps at SS" \
    [worst_slack -min -scene fast] [worst_slack -min -scene slow] [worst_slack -max -scene slow]]
if {$short} { error "metal judge: $short repaired endpoints still under $margin ps" }
