# Hand-off views read by a top of two instances, against the routed block's own timing

source flow/settings.tcl

set views_dir $::env(VIEWS)
set work_dir $::env(WORK)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "main"}]
set corners {slow typical fast}
set instances {u_sfb0 u_sfb1}

# A Liberty figure must lie within 2% or 2 ps of the block's, whichever is larger.
set tolerance_ps 2.0
set tolerance_share 0.02

proc read_lines {path} {
    set in [open $path]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    return $lines
}

proc write_lines {path lines} {
    set out [open $path w]
    puts $out [join $lines \n]
    close $out
}

proc ps {seconds} { expr {$seconds * 1e12} }

# port timing
# The block and the top are measured alike, in the terms of the model's arcs. At an input,
# setup is the data delay from the port less the clock delay to the capturing register,
# plus its setup time, and hold is the reverse, each the worst over all paths for each
# capturing clock. At an output, the time counts from the launching edge at the clock
# port. The top's clock names carry the instance prefix, which is stripped.
proc keep_worst {figures key value worst} {
    if {![dict exists $figures $key] || ($worst eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
        dict set figures $key $value
    }
    return $figures
}

proc find_ends {direction port side args} {
    find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 10000 -endpoint_path_count 8 {*}$args
}

proc input_figures {port prefix} {
    set figures {}
    foreach {side check} {max setup min hold} {
        foreach end [find_ends -from $port $side] {
            if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
            set path [$end path]
            set data [expr {[$path arrival] - [[$path start_path] arrival]}]
            set clock [string range [get_name [$end target_clk]] [string length $prefix] end]
            if {[$end is_output_delay]} {
                set figures [keep_worst $figures [list "through $side" $clock] [ps $data] $side]
                continue
            }
            set latency [$end target_clk_delay]
            set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
            set figures [keep_worst $figures [list $check $clock] [ps $value] max]
        }
    }
    return $figures
}

# Outputs take the unconstrained paths too, since a crossing's exception in the block
# leaves a path without a check but not without its delay. Each search frees the paths of
# the one before, so each is read before the next.
proc output_figures {port prefix} {
    set figures {}
    foreach {side check} {max {output late} min {output early}} {
        foreach option {{} -unconstrained} {
            foreach end [find_ends -to $port $side {*}$option] {
                set path [$end path]
                if {[[[$path start_path] pin] is_top_level_port]} continue
                if {![regexp {\s(\S+) ([v^]) clk_src } [$path tag] -> name edge]} {
                    error "no launching clock in the tag of a path to $port: [$path tag]"
                }
                set launch [lindex [[sta::find_clock $name] waveform] [expr {$edge eq "^" ? 0 : 1}]]
                set clock [string range $name [string length $prefix] end]
                set figures [keep_worst $figures [list $check $clock] [ps [expr {[$path arrival] - $launch}]] $side]
            }
        }
    }
    return $figures
}

# figures of every port bit but the clocks, of the block or of one instance in the top
proc port_figures {prefix bits clock_ports} {
    set result {}
    foreach bit $bits {
        if {$bit in $clock_ports} continue
        if {[get_property [get_ports $prefix$bit] direction] eq "input"} {
            set figures [input_figures $prefix$bit $prefix]
        } else {
            set figures [output_figures $prefix$bit $prefix]
        }
        dict for {key value} $figures { dict set result [list $bit {*}$key] $value }
    }
    return $result
}

# routed block, one corner
if {$step eq "block"} {
    set corner $::env(CORNER)
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef
    foreach lib [corner_libs [dict get {slow SS typical TT fast FF} $corner]] { read_liberty $lib }
    read_def $::env(DEF)

    # The views were written from the functional constraints without drivers.
    set constraints [read_lines $views_dir/sfb_func.sdc]
    set bare_sdc $work_dir/block_func_$corner.sdc
    write_lines $bare_sdc [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\M}]
    read_sdc $bare_sdc
    read_spef $views_dir/sfb_$corner.spef

    set bits [lsort [lmap port [get_ports *] { get_full_name $port }]]
    set clocks [lmap clock [all_clocks] { list [get_name $clock] [ps [$clock period]] [get_full_name [get_property $clock sources]] }]
    set loads {}
    foreach bit $bits {
        if {[get_property [get_ports $bit] direction] eq "output"} {
            dict set loads $bit [expr {[sta::port_ext_pin_cap [get_ports $bit] max] * 1e15}]
        }
    }
    set figures [port_figures "" $bits [lmap clock $clocks { lindex $clock 2 }]]
    set derates [lsearch -all -inline -regexp $constraints {^\s*set_timing_derate\s[^\[]*$}]
    write_lines $work_dir/block_$corner.tcl [list [list set clocks $clocks] [list set loads $loads] [list set derates $derates] \
        [list set figures $figures]]
    puts "block $corner: [dict size $figures] figures of [llength $bits] port bits"
    exit 0
}

# top of two instances, one corner
if {$step eq "top"} {
    set corner $::env(CORNER)
    source $work_dir/block_$corner.tcl
    read_lef $tech_lef
    read_lef $work_dir/views/sfb.lef
    read_liberty $work_dir/views/sfb_$corner.lib
    read_verilog $work_dir/sfb_pair.v
    link_design sfb_pair
    set_cmd_units -time ps -capacitance fF

    # The LEF and the Liberty must name the same ports in the same directions.
    set faults {}
    set library_ports {}
    foreach port [get_lib_pins sfb_$corner/sfb/*] {
        if {[$port is_bus] || [$port is_pwr_gnd]} continue
        dict set library_ports [get_name $port] [get_property $port direction]
    }
    foreach pin [get_pins [lindex $instances 0]/*] {
        set name [$pin port_name]
        if {![dict exists $library_ports $name]} {
            lappend faults "$name has no Liberty port"
        } elseif {[dict get $library_ports $name] ne [get_property $pin direction]} {
            lappend faults "$name is [get_property $pin direction] in the LEF and [dict get $library_ports $name] in the Liberty"
        }
        dict unset library_ports $name
    }
    foreach name [dict keys $library_ports] { lappend faults "$name has no LEF pin" }

    # The model's checks carry the block's derates, but its clock to output arcs are
    # nominal, so the top applies the block's own derates to them, as a chip's SDC would.
    foreach command $derates { eval $command }

    # Each instance has ports of its own, with clocks and inputs at zero slew and the
    # block's own loads on the outputs. The clocks are propagated, because the model's
    # clock to output times hold the block's clock tree, which an ideal clock takes off.
    set bits [lmap pin [get_pins [lindex $instances 0]/*] { $pin port_name }]
    set clock_ports [lmap clock $clocks { lindex $clock 2 }]
    set top_figures {}
    foreach inst $instances {
        set prefix ${inst}_
        set inputs {}
        set outputs {}
        foreach bit $bits {
            if {[get_property [get_ports $prefix$bit] direction] eq "input"} { lappend inputs $prefix$bit } else { lappend outputs $prefix$bit }
        }
        foreach clock $clocks {
            lassign $clock name period source
            create_clock -name $prefix$name -period $period [get_ports $prefix$source]
        }
        set data_inputs [lmap port $inputs { expr {[string range $port [string length $prefix] end] in $clock_ports ? [continue] : $port} }]
        set add {}
        foreach clock $clocks {
            set name $prefix[lindex $clock 0]
            set_input_delay 0 -clock $name {*}$add [get_ports $data_inputs]
            set_output_delay 0 -clock $name {*}$add [get_ports $outputs]
            set add -add_delay
        }
        set_propagated_clock [get_clocks $prefix*]
        dict for {bit load} $loads { set_load $load [get_ports $prefix$bit] }
        dict set top_figures $inst [port_figures $prefix $bits $clock_ports]
    }
    write_lines $work_dir/top_$corner.tcl [list [list set port_faults $faults] [list set top_figures $top_figures]]
    puts "top $corner: [llength $faults] port faults"
    exit 0
}

# main session
file delete -force $work_dir
file mkdir $work_dir/views
foreach name [list sfb.lef {*}[lmap corner $corners { string cat sfb_ $corner .lib }]] {
    file copy $views_dir/$name $work_dir/views/$name
}
if {[info exists ::env(DAMAGE)]} {
    set damage_dir $work_dir/views
    source $::env(DAMAGE)
}

set failures {}
proc verdict {rule ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$ok} { lappend ::failures $rule }
}

read_lef $tech_lef
read_lef $work_dir/views/sfb.lef
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster sfb]
if {$master eq "NULL"} { error "the abstract has no macro sfb" }
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# top netlist
# Every instance has its own ports, named after the instance.
set buses {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $mterm
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set ports {}
set declarations {}
set connections {}
foreach inst $instances {
    set wires {}
    foreach base [lsort [dict keys $buses]] {
        set indices [dict get $buses $base]
        set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
        lappend ports ${inst}_$base
        lappend declarations "    [dict get $directions $base] $range${inst}_$base;"
        lappend wires ".$base\(${inst}_$base\)"
    }
    lappend connections "    sfb $inst ([join $wires {, }]);"
}
write_lines $work_dir/sfb_pair.v [list "// two sfb instances side by side, written by scripts/check_integration.tcl" \
    "module sfb_pair ([join $ports {, }]);" {*}$declarations {*}$connections "endmodule"]
read_verilog $work_dir/sfb_pair.v
link_design sfb_pair

# The instances stand side by side, unturned.
set block [ord::get_db_block]
set x 0
foreach name $instances {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation $x 0
    $inst setPlacementStatus PLACED
    incr x $width
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc overlaps {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b u0 v0 u1 v1
    expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}
}

# shapes of an instance's master, moved to where the instance stands
proc placed_box {inst box} {
    lassign [$inst getLocation] x y
    list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
}

proc pin_shapes {inst mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [list [[$box getTechLayer] getName] [placed_box $inst $box]] }
    }
    return $shapes
}

# pins on their edges
set edges {tf_* west dac_data* east core_clk east core_rst_n east reg_* north scan_* south}
set misplaced {}
set counted 0
foreach name $instances {
    set inst [$block findInst $name]
    set outline [$inst getBBox]
    lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] left bottom right top
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set edge ""
        foreach {pattern side} $edges { if {[string match $pattern $pin]} { set edge $side; break } }
        set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
        set shapes [pin_shapes $inst $mterm]
        if {![llength $shapes]} { lappend misplaced "$name/$pin has no shape" }
        foreach shape $shapes {
            lassign $shape shape_layer box
            lassign $box x0 y0 x1 y1
            set inside [expr {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top}]
            set on_edge [dict get [list west [expr {$x0 == $left}] east [expr {$x1 == $right}] \
                north [expr {$y1 == $top}] south [expr {$y0 == $bottom}] "" 0] $edge]
            if {!$inside || !$on_edge || $shape_layer ne $layer} {
                lappend misplaced "$name/$pin on $shape_layer at ([um $x0] [um $y0]), wanted the [expr {$edge eq "" ? "no" : $edge}] edge on $layer"
            }
        }
        incr counted
    }
}
verdict pins [expr {![llength $misplaced] && $counted}] "$counted pins of [llength $instances] instances, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# supply straps
# VDD and VSS are M7 straps, each running over at least nine tenths of the height.
set faults {}
set straps {VDD 0 VSS 0}
foreach mterm $supplies {
    set name [$mterm getName]
    if {![dict exists {VDD POWER VSS GROUND} $name] || [dict get {VDD POWER VSS GROUND} $name] ne [$mterm getSigType]} { lappend faults "$name is [$mterm getSigType]"; continue }
    foreach shape [pin_shapes [$block findInst [lindex $instances 0]] $mterm] {
        lassign $shape layer box
        lassign $box x0 y0 x1 y1
        if {$layer ne "M7" || $y1 - $y0 < 0.9 * $height || $y1 - $y0 <= $x1 - $x0} {
            lappend faults "$name shape on $layer at ([um $x0] [um $y0]) to ([um $x1] [um $y1])"
        } else {
            dict incr straps $name
        }
    }
}
verdict supply [expr {[dict get $straps VDD] && [dict get $straps VSS] && ![llength $faults] && [llength $supplies] == 2}] \
    "[dict get $straps VDD] VDD and [dict get $straps VSS] VSS straps on M7, [llength $faults] other shapes [lrange $faults 0 2]"

# keep-out
# Nothing of the block's may lie in the keep-out on a layer below M5, cut and implant
# layers included. M5 to M7 may carry the block's own shapes there, but must leave room.
set bottom_metal [[$tech findLayer M5] getNumber]
set keepout_width [expr {round($keepout_size * $dbu)}]
set intruders {}
set upper {}
foreach name $instances {
    set inst [$block findInst $name]
    set outline [$inst getBBox]
    lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] left bottom right top
    set keepout [list [expr {$right - $keepout_width}] $bottom $right [expr {$bottom + $keepout_width}]]
    set shapes {}
    foreach box [$master getObstructions] { lappend shapes [list [[$box getTechLayer] getName] [placed_box $inst $box] obstruction] }
    foreach mterm [$master getMTerms] {
        foreach shape [pin_shapes $inst $mterm] { lappend shapes [list {*}$shape "pin [$mterm getName]"] }
    }
    foreach shape $shapes {
        lassign $shape layer box kind
        if {![overlaps $box $keepout]} continue
        if {[[$tech findLayer $layer] getNumber] < $bottom_metal} {
            lassign $box x0 y0 x1 y1
            lappend intruders "$name $kind on $layer at ([um $x0] [um $y0])"
        } elseif {$name eq [lindex $instances 0]} {
            lassign $box x0 y0 x1 y1
            lassign $keepout k0 l0 k1 l1
            dict lappend upper $layer [list [expr {max($x0, $k0)}] [expr {max($y0, $l0)}] [expr {min($x1, $k1)}] [expr {min($y1, $l1)}]]
        }
    }
}
verdict keepout [expr {![llength $intruders]}] "[llength $intruders] shapes below M5 in the keep-out [lrange $intruders 0 4]"

# union area of boxes, by strips between the boxes' x coordinates
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set spans [lsort -integer -index 0 [lmap box $boxes {
            expr {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1 ? [list [lindex $box 1] [lindex $box 3]] : [continue]}
        }]]
        set reach ""
        foreach span $spans {
            lassign $span y0 y1
            if {$reach eq "" || $y0 > $reach} {
                set area [expr {$area + ($y1 - $y0) * ($x1 - $x0)}]
                set reach $y1
            } elseif {$y1 > $reach} {
                set area [expr {$area + ($y1 - $reach) * ($x1 - $x0)}]
                set reach $y1
            }
        }
    }
    return $area
}
set shares {}
set full {}
foreach layer {M5 M6 M7} {
    set share [expr {[dict exists $upper $layer] ? 100.0 * [union_area [dict get $upper $layer]] / ($keepout_width * $keepout_width) : 0.0}]
    lappend shares [format "%s %.1f%%" $layer $share]
    if {$share > 99.9} { lappend full $layer }
}
verdict keepout_upper [expr {![llength $full]}] "obstructed share of the keep-out: [join $shares {, }]"

# timing sessions
# Each corner is timed in sessions of its own, the block's before the top's, and at most
# THREADS sessions run at once, each on one thread.
proc run_sessions {jobs} {
    set limit [expr {max(1, $::env(THREADS))}]
    set running {}
    set faults {}
    while {[llength $jobs] || [llength $running]} {
        if {[llength $jobs] && [llength $running] < $limit} {
            set jobs [lassign $jobs job]
            lassign $job step corner
            set log $::work_dir/${step}_$corner.log
            set command [list env STEP=$step CORNER=$corner [info nameofexecutable] -no_init -exit -threads 1 [info script] >& $log]
            lappend running [list [open |$command w] $step $corner $log]
            continue
        }
        set running [lassign $running session]
        lassign $session channel step corner log
        if {[catch {close $channel}]} { lappend faults "$step session at $corner failed (see $log)" }
    }
    return $faults
}
set session_faults [run_sessions [lmap corner $corners { list block $corner }]]
lappend session_faults {*}[run_sessions [lmap corner $corners { expr {[file exists $work_dir/block_$corner.tcl] ? [list top $corner] : [continue]} }]]
verdict sessions [expr {![llength $session_faults]}] "[expr {2 * [llength $corners]}] sessions, [llength $session_faults] failed [lrange $session_faults 0 2]"

# comparison
# A bus is shown by its worst bit on each side and its largest difference.
proc allowed {value} { expr {max($::tolerance_ps, $::tolerance_share * abs($value))} }
proc bus_name {bit} { regsub {\[\d+\]$} $bit {} }
proc worst_of {check} { expr {$check in {setup hold {output late} {through max}} ? "max" : "min"} }

set port_faults_seen {}
set summary {}
foreach corner $corners {
    if {![file exists $work_dir/top_$corner.tcl]} {
        verdict timing_$corner 0 "no figures from the $corner sessions"
        continue
    }
    source $work_dir/block_$corner.tcl
    source $work_dir/top_$corner.tcl
    foreach fault $port_faults { dict set port_faults_seen $fault 1 }

    set rows {}
    set misses {}
    set extras {}
    set compared 0
    foreach inst $instances {
        set model [dict get $top_figures $inst]
        foreach key [lsort -unique [concat [dict keys $figures] [dict keys $model]]] {
            lassign $key bit check clock
            set group [list [bus_name $bit] $check $clock]
            set worst [worst_of $check]
            if {![dict exists $model $key]} {
                lappend misses "$inst/$bit $check $clock missing from the Liberty"
                continue
            }
            if {![dict exists $figures $key]} {
                dict set extras [list [bus_name $bit] $check $clock] [dict get $model $key]
                continue
            }
            set liberty [dict get $model $key]
            set routed [dict get $figures $key]
            set difference [expr {$liberty - $routed}]
            incr compared
            if {abs($difference) > [allowed $routed]} { lappend misses [format "%s/%s %s %s: Liberty %.1f, block %.1f ps" $inst $bit $check $clock $liberty $routed] }
            if {![dict exists $rows $group]} {
                dict set rows $group [list $liberty $routed $difference $bit]
                continue
            }
            lassign [dict get $rows $group] worst_liberty worst_routed largest largest_bit
            if {abs($difference) > abs($largest)} { set largest $difference; set largest_bit $bit }
            dict set rows $group [list [tcl::mathfunc::$worst $worst_liberty $liberty] [tcl::mathfunc::$worst $worst_routed $routed] $largest $largest_bit]
        }
    }

    puts ""
    puts "Port timing at $corner (ps), Liberty in the top against the routed block"
    puts ""
    set rule "=============  ==============  ========  =======  =======  ==========  ================"
    puts $rule
    puts [format "%-13s  %-14s  %-8s  %7s  %7s  %10s  %s" port check clock Liberty block difference "largest at"]
    puts $rule
    foreach group [lsort [dict keys $rows]] {
        lassign $group port check clock
        lassign [dict get $rows $group] liberty routed difference bit
        puts [format "%-13s  %-14s  %-8s  %7.1f  %7.1f  %+10.1f  %s" $port $check $clock $liberty $routed $difference $bit]
        set kind [list $check]
        if {![dict exists $summary $corner $kind] || abs($difference) > abs([lindex [dict get $summary $corner $kind] 0])} {
            dict set summary $corner $kind [list $difference $bit $clock]
        }
    }
    puts $rule
    puts ""
    # An arc that the block's own constraints leave unchecked, such as a hold across the
    # clock domains, makes the Liberty stricter than the block. It is listed, not failed.
    dict for {group value} $extras {
        puts [format "Liberty only at %s: %s %s %s, worst %.1f ps, no such check in the block" $corner {*}$group $value]
    }
    foreach miss $misses { puts "miss at $corner: $miss" }
    verdict timing_$corner [expr {$compared && ![llength $misses]}] \
        "$compared figures of [llength $instances] instances compared, [llength $misses] off by more than 2% or 2 ps"
}
verdict ports [expr {![dict size $port_faults_seen] && [llength [glob -nocomplain $work_dir/top_*.tcl]] == [llength $corners]}] \
    "LEF and Liberty ports [expr {[dict size $port_faults_seen] ? "differ: [lrange [dict keys $port_faults_seen] 0 4]" : "agree at every corner"}]"

puts ""
puts "Largest difference of each check (ps)"
puts ""
set rule "========  ==============  ==========  ================  ========"
puts $rule
puts [format "%-8s  %-14s  %10s  %-16s  %s" corner check difference port clock]
puts $rule
dict for {corner kinds} $summary {
    dict for {kind worst} $kinds {
        lassign $worst difference bit clock
        puts [format "%-8s  %-14s  %+10.1f  %-16s  %s" $corner [lindex $kind 0] $difference $bit $clock]
    }
}
puts $rule
puts ""

if {[llength $failures]} {
    puts "check_integration FAIL: [join $failures {, }]"
    exit 1
}
puts "check_integration PASS: pins, supply straps, keep-out and port timing at [join $corners {, }] within 2% or 2 ps"
