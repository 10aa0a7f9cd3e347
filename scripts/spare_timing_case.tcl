# Setup timing of a one-bit fix through a datapath spare cell, at SS in functional mode

source flow/settings.tcl

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/sfb/spares.odb"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/sfb/signoff_parasitics_spares/parasitics/SS.spef"}]
foreach file [list $odb_file $spef_file] {
    if {![file exists $file]} { error "spare_timing_case: $file is missing" }
}

# kit
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }

# layout
# The layout tool saves a newer database schema than OpenROAD reads. OpenROAD then takes
# the DEF that the stage wrote with the database, unless that DEF is older.
if {[catch {read_db $odb_file} message]} {
    set def_file [file rootname $odb_file].def
    if {![file exists $def_file] || [file mtime $def_file] < [file mtime $odb_file]} {
        error "spare_timing_case: can't read $odb_file ($message), and no DEF as new stands beside it"
    }
    puts "spare_timing_case: reading $def_file ($message)"
    read_def $def_file
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# parasitics
# A single net can be estimated only once the estimator has made a full pass, so every net
# is estimated first and sign-off's extraction then replaces them all.
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
read_spef $spef_file

# constraints
# The block is routed, so the clocks propagate and port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
foreach name {SDC_FILE SIGNOFF_WORST_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "spare_timing_case: $name is not given" }
}
read_sdc $::env(SDC_FILE)

set signoff_worst_slack $::env(SIGNOFF_WORST_PS)
set block_worst [worst_slack -max]
puts [format "spare_timing_case: worst setup slack %.2f ps at SS, sign-off %.1f ps" $block_worst $signoff_worst_slack]
if {abs($block_worst - $signoff_worst_slack) > 1.0} {
    error "spare_timing_case: the timer does not reproduce sign-off's worst setup slack"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc pin_center {pin} { center [sta::sta_to_db_inst [$pin instance]] }
proc driver {pin} { lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0 }
proc arrival {pin edge} { get_property $pin arrival_max_$edge }
proc latest {pin} { expr {max([arrival $pin rise], [arrival $pin fall])} }
proc driver_load {pin} { expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15} }

# datapath spares
# Names sorted, so that the first of two spares at the same distance is taken.
set spares {}
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {[regexp {^spare12_d\d+_(xor2|inv2)$} $name -> label]} { dict lappend spares $label [$block findInst $name] }
}
proc nearest_spare {pin label} {
    set best {}
    foreach spare [dict get $::spares $label] {
        set gap [distance [pin_center $pin] [center $spare]]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $spare $gap] }
    }
    return $best
}

# The spare takes the old net on A and drives the load pin from Y. Both changed nets get
# placement estimates, and every other net keeps the SPEF.
proc insert_spare {load spare} {
    set load_iterm [sta::sta_to_db_pin $load]
    set old_net [$load_iterm getNet]
    set input [$spare findITerm A]
    set output [$spare findITerm Y]
    if {[$output getNet] ne "NULL"} { error "spare_timing_case: [$spare getName] is not free" }
    set tie [$input getNet]
    set spare_net [odb::dbNet_create $::block [$spare getName]_y]
    $load_iterm disconnect
    $load_iterm connect $spare_net
    $output connect $spare_net
    $input disconnect
    $input connect $old_net
    set changed [list [get_nets -of_objects [get_pins [$spare getName]/A]] [get_nets -of_objects $load]]
    foreach net $changed { est::estimate_parasitic_net $net }
    list $load_iterm $old_net $input $tie $spare_net [lindex $changed 0]
}

proc remove_spare {change} {
    lassign $change load_iterm old_net input tie spare_net net
    $load_iterm disconnect
    $load_iterm connect $old_net
    $input disconnect
    $input connect $tie
    odb::dbNet_destroy $spare_net
    est::estimate_parasitic_net $net
}

# One column of the table: the load's figures before, then the same with the spare in front
# of it. Both spares invert, the XOR2x2 since its B input stays on the high tie net.
set cases {}
proc add_case {load spare before} {
    set letter [format %c [expr {65 + [llength $::cases]}]]
    set name [$spare getName]
    set driver [driver $load]
    set change [insert_spare $load $spare]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    puts "\ncase $letter: $name in front of [get_full_name $load], driven by [get_full_name $driver]"
    if {[string match *xor2 $name]} {
        set tie [get_full_name [get_nets -of_objects [get_pins $name/B]]]
        if {[sta::pin_sim_logic_value [get_pins $name/B]] ne "1"} { error "spare_timing_case: $name/B is not held high" }
        puts "case $letter: $name/B stays on $tie at logic 1, so the XOR2x2 inverts A"
    }
    report_checks -to $load -fields {input_pin cap slew} -digits 2
    set figures [dict merge $before [dict create \
        case $letter \
        load [get_full_name $load] \
        spare $name \
        to_load [distance [center $spare] [pin_center $load]] \
        to_driver [distance [center $spare] [pin_center $driver]] \
        driver_load_after [driver_load $driver] \
        driver_later [expr {[latest $driver] - [dict get $before driver_arrival]}] \
        wire_to_spare [expr {max([arrival $input rise] - [arrival $driver rise], [arrival $input fall] - [arrival $driver fall])}] \
        spare_delay [expr {max([arrival $output rise] - [arrival $input fall], [arrival $output fall] - [arrival $input rise])}] \
        wire_to_load [expr {max([arrival $load rise] - [arrival $output rise], [arrival $load fall] - [arrival $output fall])}] \
        slack_after [get_property $load slack_max]]]
    dict set figures cost [expr {[dict get $figures slack_before] - [dict get $figures slack_after]}]
    dict set figures verdict [expr {[dict get $figures slack_after] < 0 ? "VIOLATED" : "met"}]
    remove_spare $change
    lappend ::cases $figures
    dict get $figures slack_after
}

proc before {load} {
    set driver [driver $load]
    dict create slack_before [get_property $load slack_max] driver_arrival [latest $driver] driver_load_before [driver_load $driver]
}

# reach case
# Candidates are the register inputs of the lanes within 20 ps of the lanes' worst setup
# slack. The one whose nearest datapath XOR2x2 stands closest to the 10 um reach is taken,
# the lower slack and then the name deciding a tie.
set reach 10.0
set near_worst 20.0
set lane_inputs [lsort [lmap pin [all_registers -data_pins] {
    expr {[regexp {^u_lane\d\..*/D$} [get_full_name $pin]] ? [get_full_name $pin] : [continue]}
}]]
set lane_worst [tcl::mathfunc::min {*}[lmap name $lane_inputs { get_property [get_pins $name] slack_max }]]
set ranked {}
foreach name $lane_inputs {
    set pin [get_pins $name]
    set slack [get_property $pin slack_max]
    if {$slack > $lane_worst + $near_worst} continue
    lassign [nearest_spare $pin xor2] spare gap
    lappend ranked [list [expr {abs($gap - $reach)}] $slack $name $spare]
}
lassign [lindex [lsort -real -index 0 [lsort -real -index 1 [lsort -index 2 $ranked]]] 0] off slack reach_name reach_xor
set reach_load [get_pins $reach_name]
puts [format "\nreach case: %d of %d lane register inputs lie within %.0f ps of the lanes' worst setup slack, %.2f ps" \
    [llength $ranked] [llength $lane_inputs] $near_worst $lane_worst]
puts [format "reach case: %s at %.2f ps, its nearest datapath XOR2x2 %s the closest to %.0f um" \
    $reach_name $slack [$reach_xor getName] $reach]

# worst endpoint
set worst_end [[lindex [find_timing_paths -path_delay max -sort_by_slack] 0] pin]
lassign [nearest_spare $worst_end xor2] worst_xor worst_gap
puts [format "worst endpoint: %s at %.2f ps, nearest datapath XOR2x2 %s at %.1f um" \
    [get_full_name $worst_end] [get_property $worst_end slack_max] [$worst_xor getName] $worst_gap]
set next_pins [get_pins -of_objects [get_cells -of_objects $worst_end] -filter "direction == output"]
set next_slack [tcl::mathfunc::min {*}[lmap pin $next_pins { get_property $pin slack_max }]]
puts [format "worst endpoint: the same bit one register later, at %s, has %.2f ps" [join [get_full_name $next_pins]] $next_slack]

# DAC output registers, where 1.1's sign-bit XOR sits
set dac_inputs [lmap pin [all_registers -data_pins] {
    expr {[regexp {^u_lane\d\.sample_q.*/D$} [get_full_name $pin]] ? $pin : [continue]}
}]
if {![llength $dac_inputs]} { error "spare_timing_case: no DAC output register found" }
puts [format "DAC output registers: %d D pins, worst setup slack %.1f ps" [llength $dac_inputs] \
    [tcl::mathfunc::min {*}[lmap pin $dac_inputs { get_property $pin slack_max }]]]

# changes
# The figures before any change are read first, with sign-off's parasitics on every net.
# Each change is undone before the next, and the nets it touched keep their estimates.
# Where the XOR2x2 fails, the nearest INVx2 is tried, for a fix that only inverts the bit.
set reach_before [before $reach_load]
set worst_before [before $worst_end]
if {[add_case $reach_load $reach_xor $reach_before] < 0} {
    add_case $reach_load [lindex [nearest_spare $reach_load inv2] 0] $reach_before
}
if {$worst_gap > $reach} {
    set worst_verdict [format "worst endpoint: no datapath XOR2x2 within %.0f um" $reach]
} elseif {[set xor_slack [add_case $worst_end $worst_xor $worst_before]] >= 0} {
    set worst_verdict [format "worst endpoint: an XOR2x2 there leaves %.1f ps at SS" $xor_slack]
} else {
    set inverter_slack [add_case $worst_end [lindex [nearest_spare $worst_end inv2] 0] $worst_before]
    set worst_verdict [format "worst endpoint: an XOR2x2 there fails setup at SS by %.1f ps. A fix that only inverts the bit takes an INVx2 and leaves %.1f ps. Any other function goes one register later, where the bit has %.1f ps." \
        [expr {-$xor_slack}] $inverter_slack $next_slack]
}

# table
puts "\ncase  spare               load pin"
foreach figures $cases {
    puts [format "%-5s %-19s %s" [dict get $figures case] [dict get $figures spare] [dict get $figures load]]
}
set rows {
    to_load            "spare to load (um)"       %.1f
    to_driver          "spare to driver (um)"     %.1f
    slack_before       "slack before (ps)"        %.1f
    driver_load_before "driver load before (fF)"  %.2f
    driver_load_after  "driver load after (fF)"   %.2f
    driver_later       "driver output later (ps)" %.1f
    wire_to_spare      "wire to spare (ps)"       %.1f
    spare_delay        "spare delay (ps)"         %.1f
    wire_to_load       "wire to load (ps)"        %.1f
    slack_after        "slack after (ps)"         %.1f
    cost               "cost (ps)"                %.1f
    verdict            "setup at SS"              %s
}
puts "\n[format %-26s figure][join [lmap figures $cases { format %10s [dict get $figures case] }] {}]"
foreach {key label form} $rows {
    puts "[format %-26s $label][join [lmap figures $cases { format %10s [format $form [dict get $figures $key]] }] {}]"
}

puts "\n$worst_verdict"
set main [lindex $cases 0]
puts [format "spare_timing_case: slack before %.1f ps, after %.1f ps, cost %.1f ps, spare %s at %.1f um" \
    [dict get $main slack_before] [dict get $main slack_after] [dict get $main cost] [dict get $main spare] [dict get $main to_load]]
