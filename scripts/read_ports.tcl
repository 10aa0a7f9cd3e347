# Setup slack and path length of every read port, from the bank entries to the data operand register

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(DEF)
if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set length_limit 50.0

# The constraints must apply cleanly, or the slacks mean nothing.
# A grade gives its own functional constraints.
set ::sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sfb_func.sdc"}]
with_output_to_variable sdc_log { read_sdc $::sdc_file }
set misses [regexp -all -inline -line {^\[(WARNING|ERROR) STA-\d+\].*$} $sdc_log]
if {[llength $misses]} { error "the functional constraints do not apply cleanly:\n[join $misses \n]" }
if {[get_clocks -quiet core_clk] eq ""} { error "$::sdc_file defines no core_clk:\n$sdc_log" }

# parasitics and clocks
# A routed DEF is timed from its SPEF, or from an extraction when none is given, and a
# placed one from placement estimates. Clocks are propagated once a tree drives them.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $rc_clock_layer
if {$routed} {
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
        set parasitics "SPEF $::env(SPEF)"
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set parasitics "extracted parasitics"
    }
    set basis "routed length along the wires of each net from pin to pin"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
    set basis "Manhattan estimates from pin to pin on a placed DEF (not routed)"
}
set clock_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
if {$clock_loads < 100} {
    set_propagated_clock [all_clocks]
    set basis "$basis, propagated clocks, $parasitics"
} else {
    set basis "$basis, ideal clocks, $parasitics"
}

# entries and operand registers of each port, by name
# An entry or operand register is named by one index of 16 bits a lane, or by lane and bit.
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(?:^|\.)u_bank(\d+)\.slot_entries\[(\d+)\]\.entry_q\[(\d+)\](\[(\d+)\])?} $name -> tap slot index - bit]} {
        set lane [expr {$bit eq "" ? $index / 16 : $index}]
        dict lappend entries $tap,$lane $inst
    } elseif {[regexp {(?:^|\.)u_bank(\d+)\.operand_q\[(\d+)\](\[(\d+)\])?} $name -> tap index - bit]} {
        set lane [expr {$bit eq "" ? $index / 16 : $index}]
        dict lappend operands $tap,$lane $inst
    }
}
if {![info exists entries] || ![info exists operands]} { error "no window bank registers found in $::env(DEF)" }
set taps [lsort -integer -unique [lmap key [dict keys $operands] { lindex [split $key ,] 0 }]]

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    list $x $y
}

# routed distance
# A net's routed wire is read as a graph of points, with every segment split where
# another piece of the net starts on it. The distance from one pin to another is the
# shortest way through that graph between the points nearest to the two pins.
proc route_graph {net} {
    if {[dict exists $::graphs $net]} { return [dict get $::graphs $net] }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "net [$net getName] on a routed path has no wire" }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set points {}
    set previous ""
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous ""
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set points $point 1
            if {$previous ne "" && $previous ne $point} { lappend segments [list $previous $point] }
            set previous $point
        }
    }
    set graph {}
    set all [dict keys $points]
    foreach segment $segments {
        lassign $segment a b
        lassign $a ax ay
        lassign $b bx by
        set on {}
        foreach point $all {
            lassign $point x y
            if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)
                && ($ax == $bx || $ay == $by)} {
                lappend on [list [expr {abs($x - $ax) + abs($y - $ay)}] $point]
            }
        }
        if {![llength $on]} { set on [list [list 0 $a] [list 1 $b]] }
        set chain [lmap entry [lsort -real -index 0 $on] { lindex $entry 1 }]
        foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            dict lappend graph $from [list $to $step]
            dict lappend graph $to [list $from $step]
        }
    }
    dict set ::graphs $net $graph
    return $graph
}

proc nearest_point {graph iterm} {
    lassign [pin_point $iterm] x y
    set best ""
    dict for {point -} $graph {
        lassign $point px py
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $point] }
    }
    return $best
}

proc route_distance {driver sink} {
    set graph [route_graph [$sink getNet]]
    if {![dict size $graph]} { error "net [[$sink getNet] getName] has no routed segments" }
    set source ""
    foreach iterm [list $driver $sink] {
        lassign [nearest_point $graph $iterm] gap point
        if {$gap > $::pin_reach * $::dbu} {
            error [format "the route of net %s ends %.1f um from pin %s/%s" [[$sink getNet] getName] [expr {double($gap) / $::dbu}] \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        if {$source eq ""} { set source $point } else { set target $point }
    }
    set distance [dict create $source 0]
    set open [list $source]
    while {[llength $open]} {
        set open [lsort -command [list apply {{distance a b} {
            expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}
        }} $distance] $open]
        set open [lassign $open point]
        if {$point eq $target} { return [dict get $distance $point] }
        foreach edge [dict get $graph $point] {
            lassign $edge next step
            set through [expr {[dict get $distance $point] + $step}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                lappend open $next
            }
        }
    }
    error "the route of net [[$sink getNet] getName] does not join its pins"
}
set graphs {}
set pin_reach 2.0

# Length of a data path in um: each net from its driver to the next pin on the path.
proc path_length {path start} {
    set pins [lreverse [$path pins]]
    set index [lsearch -exact [lmap pin $pins { get_full_name [$pin instance] }] $start]
    if {$index < 0} { error "path does not start at $start" }
    set length 0
    set driver ""
    foreach pin [lrange $pins $index end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        if {[$pin is_driver]} {
            set driver $iterm
            continue
        }
        if {$driver eq ""} continue
        if {$::routed} {
            set length [expr {$length + [route_distance $driver $iterm]}]
        } else {
            lassign [pin_point $driver] x0 y0
            lassign [pin_point $iterm] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set driver ""
    }
    expr {double($length) / $::dbu}
}

puts [format "%-16s %9s %10s %6s  %s" "read port" slack_ps length_um paths verdict]
set misses 0
set ports 0
set worst_slack ""
set longest ""
foreach tap $taps {
    for {set lane 0} {$lane < 4} {incr lane} {
        if {![dict exists $operands $tap,$lane] || ![dict exists $entries $tap,$lane]} {
            error "read port $tap.$lane has no entry or no operand register"
        }
        set slack ""
        set length 0.0
        set paths 0
        set faults {}
        foreach operand [dict get $operands $tap,$lane] {
            set to [get_pins "[$operand getName]/D"]
            foreach entry [dict get $entries $tap,$lane] {
                set start [string map {\\ {}} [$entry getName]]
                set ends [find_timing_paths -from [get_pins "[$entry getName]/CLK"] -to $to -path_delay max -group_path_count 1]
                foreach end $ends {
                    incr paths
                    set path_slack [expr {[$end slack] * 1e12}]
                    if {$slack eq "" || $path_slack < $slack} { set slack $path_slack }
                    if {[catch {path_length [$end path] $start} path_um]} {
                        lappend faults $path_um
                    } else {
                        set length [expr {max($length, $path_um)}]
                    }
                }
            }
        }
        incr ports
        set ok [expr {$slack ne "" && $slack > 0 && $length <= $length_limit && ![llength $faults]
                      && $paths == 2 * [llength [dict get $operands $tap,$lane]]}]
        if {$slack ne "" && ($worst_slack eq "" || $slack < [lindex $worst_slack 0])} { set worst_slack [list $slack "bank $tap lane $lane"] }
        if {$longest eq "" || $length > [lindex $longest 0]} { set longest [list $length "bank $tap lane $lane"] }
        if {!$ok} { incr misses }
        puts [format "%-16s %9s %10.1f %6d  %s%s" "bank $tap lane $lane" [expr {$slack eq "" ? "none" : [format %.1f $slack]}] \
            $length $paths [expr {$ok ? "ok" : "MISS"}] [expr {[llength $faults] ? ": [lindex $faults 0]" : ""}]]
    }
}

if {$worst_slack eq ""} {
    puts "read_ports FAIL: no timing path from a bank entry to an operand register"
    exit 1
}
set figure [format "%d read ports, worst setup slack %.1f ps at SS (%s), longest path %.1f um (%s), limits: slack above 0 and at most %.0f um; %s, %s" \
    $ports [lindex $worst_slack 0] [lindex $worst_slack 1] [lindex $longest 0] [lindex $longest 1] $length_limit $::env(DEF) $basis]
if {$misses || $ports != 4 * [llength $taps]} {
    puts "read_ports FAIL: $misses of $ports read ports miss; $figure"
    exit 1
}
puts "read_ports PASS: $figure"
