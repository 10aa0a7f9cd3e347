# Hold at the endpoints that a repair patch names, on the stage's own extraction

source [file join [file dirname [info script]] corners.tcl]

open_stage_corners $::env(METAL_STAGE)
extract_parasitics -ext_model_file $::extraction_rules -for_timing
read_modes

# Each repaired endpoint must gain at least the delay of a spare buffer at FF, 10 ps, and
# stay above the release's margin.
set gain 10.0
set short 0
set before ""
set handle [open $::env(METAL_REPAIR_PATCH)]
foreach line [split [read $handle] \n] {
    regexp {^# hold before (\S+) (\S+) ps$} $line -> scene before
    if {![regexp {^set data \[take_pin \{(.*)\} (\w+)\]$} $line -> name pin]} continue
    if {$before eq ""} { error "metal judge: no slack before the repair of $name/$pin" }
    set endpoint [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
    set path [find_timing_paths -path_delay min -scene $scene -to $endpoint -group_path_count 1]
    if {![llength $path]} { error "metal judge: no hold path to $name/$pin in $scene" }
    set after [get_property $path slack]
    if {$after < $before + $gain || $after < $final_hold_margin} { incr short }
    puts [format "metal judge: %s/%s hold in %s %.1f ps, %.1f ps before" $name $pin $scene $after $before]
    set before ""
}
close $handle
puts [format "metal judge: worst hold %.1f ps at FF, %.1f ps at SS, worst setup %.1f ps at SS" \
    [worst_slack -min -scene fast] [worst_slack -min -scene slow] [worst_slack -max -scene slow]]
if {$short} { error "metal judge: $short repaired endpoints gained less than $gain ps or stay under the margin" }
