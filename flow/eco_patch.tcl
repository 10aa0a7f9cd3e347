# Functional ECO: the netlist patch applied to the frozen, released layout

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]

# With ECO_LOGIC_ONLY the patch is applied to an earlier database of the frozen flow and
# only its netlist is written, for the proof of the patch against the 1.1 RTL.
set logic_only [info exists ::env(ECO_LOGIC_ONLY)]
if {$logic_only} {
    open_stage $::env(ECO_START)
} else {
    open_stage_corners eco
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {!$logic_only} {
    set wires_before [wire_signatures]
    freeze_layout

    # Routes of the nets that the patch touches are updated when the session closes.
    global_route -start_incremental
}

set new_cells {}
set touched_nets {}

proc db_object {value} { regexp {^_[0-9a-f]+_p_odb__} $value }

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
}

# The database keeps the escaped brackets of a flattened register name, as the netlist
# writes them.
proc database_name {name} { string map {[ \\[ ] \\]} $name }

proc find_instance {name} {
    set inst [$::block findInst [database_name $name]]
    if {$inst eq "NULL"} { error "eco patch: no instance $name in the frozen layout" }
    return $inst
}

proc find_pin {name pin} {
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco patch: $name has no pin $pin" }
    return $iterm
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc buffer_cell {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# the nets that carry the same signal as NET through the buffers that repair put on it
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {![$iterm isInputSignal] || ![buffer_cell [$iterm getInst]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
            }
        }
    }
    return $found
}

# Of the nets that carry a signal, the one whose logic loads lie nearest to an anchor
# instance, so that the new load joins the signal where the frozen logic takes it.
proc nearest_net {nets anchor} {
    lassign [inst_center [find_instance $anchor]] x y
    set best ""
    set best_distance Inf
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [buffer_cell [$iterm getInst]]} continue
            lassign [inst_center [$iterm getInst]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco patch: no logic load on [[lindex $nets 0] getName] and its buffers" }
    return $best
}

# signal at a pin of the frozen layout, taken where the logic near ANCHOR takes it
proc pin_signal {name pin {anchor ""}} {
    set net [[find_pin $name $pin] getNet]
    if {$net eq "NULL"} { error "eco patch: $name/$pin is not connected" }
    if {$anchor ne ""} { set net [nearest_net [buffered_nets $net] $anchor] }
    return $net
}

# input port as the logic near ANCHOR takes it, behind its input and hold buffers
proc port_signal {port anchor} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco patch: no port $port" }
    nearest_net [buffered_nets [$bterm getNet]] $anchor
}

# The pin is taken off its net, which is returned for the new logic to use.
proc take_pin {name pin} {
    set iterm [find_pin $name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco patch: $name/$pin is not connected" }
    $iterm disconnect
    touch $net
    return $net
}

proc new_net {name} {
    set full $::eco_prefix$name
    set net [$::block findNet $full]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $full] }
    return $net
}

# A new gate: PINS gives each pin a frozen net or the name of a new one. A gate is named
# after the net it drives with a suffix, since a netlist can't give one name to both.
set eco_gate_suffix _gate
proc eco_gate {name master pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco patch: no cell $master" }
    set inst [odb::dbInst_create $::block $cell $::eco_prefix$name$::eco_gate_suffix]
    foreach {pin net} $pins {
        set target [expr {[db_object $net] ? $net : [new_net $net]}]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco patch: $master has no pin $pin" }
        $iterm connect $target
        touch $target
    }
    lappend ::new_cells $inst
    return $inst
}

# A new register keeps the name that synthesis gives it. It takes the clock leaf and
# scan enable of ANCHOR, a register of the same clock, and joins the chain right after
# it, so that the hop between them costs no skew.
proc eco_register {name master anchor pins} {
    set cell [$::db findMaster $master]
    set inst [odb::dbInst_create $::block $cell [database_name $name]]
    foreach {pin net} $pins {
        set target [expr {[db_object $net] ? $net : [new_net $net]}]
        [$inst findITerm $pin] connect $target
        touch $target
    }
    set previous [find_instance $anchor]
    foreach pin {CLK SE} {
        set net [[$previous findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set next [next_in_chain $previous]
    if {[lindex $next 0] ne "flop"} { error "eco patch: the chain after $anchor does not go on to a scan flop" }
    set next_si [[lindex $next 1] findITerm SI]
    set chain_net [$next_si getNet]
    $next_si disconnect
    [$inst findITerm SI] connect $chain_net
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
        set out [new_net "[string map {. _ [ _ ] _ $ _} $name]_scan"]
        [$inst findITerm QN] connect $out
    }
    $next_si connect $out
    touch $chain_net
    touch $out
    lappend ::new_cells $inst
    puts "eco: $name joins the chain after $anchor"
    return $inst
}

# The next element on a flop's QN net is a scan flop's SI, a lockup latch or a scan
# output, on the net itself or behind buffers and inverter pairs.
proc next_in_chain {inst} {
    set nets [list [[$inst findITerm QN] getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set other [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [[$other getMaster] getName]] && $pin eq "SI"} { return [list flop $other] }
            if {[string match scan_lockup_* [$other getName]] || [string match scan_out_buffer_* [$other getName]]} {
                return [list end $iterm]
            }
            if {[regexp {^(BUF|HB|INV)} [[$other getMaster] getName]] && [llength [$other getITerms]] <= 4} {
                set flip [string match INV* [[$other getMaster] getName]]
                foreach out [$other getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] [expr {$inverted ^ $flip}] }
                }
            }
        }
    }
    return ""
}

# the patch
set db [ord::get_db]
set patch_file $::env(ECO_PATCH)
source $patch_file
puts "eco: [llength $new_cells] cells from [file tail $patch_file]"
if {$logic_only} {
    save_stage eco_patch_logic
    write_verilog $build_dir/eco_patch_logic.v
    exit
}
keep_frozen_logic

# placement
# Each new cell aims at the middle of the frozen cells that it joins on nets of a few
# pins, and of the new cells next to it, in a few rounds. The reset, clock and scan
# enable nets span the die and don't pull.
set aim {}
set frozen_pull {}
foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[lsearch -exact $new_cells $neighbour] < 0 && $neighbour ne $inst} { lappend points [inst_center $neighbour] }
        }
    }
    dict set frozen_pull $inst $points
}
foreach round {1 2 3 4 5 6} {
    foreach inst $new_cells {
        set points [dict get $frozen_pull $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 12} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $aim $neighbour]} { lappend points [dict get $aim $neighbour] }
            }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set aim $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

set removed_fill [place_in_fill $new_cells $aim]
check_placement -verbose

# routing of the touched nets
set named [route_changed_nets $touched_nets $reports_dir/eco_patch_drc.rpt]
filler_placement -prefix ${eco_prefix}FILLER_ $filler_masters
global_connect
check_placement -verbose
check_routing $reports_dir/eco_patch_check.rpt

# changes
release_layout
report_changes $reports_dir/eco_patch_changes.txt $wires_before
set out [open $reports_dir/eco_patch_changes.txt a]
foreach name $removed_fill { puts $out "fill removed $name" }
foreach name $named { puts $out "named by the router $name" }
close $out

# checks
check_macros
check_supply
save_stage eco_patch
write_def $build_dir/eco_patch.def
write_verilog $build_dir/eco_patch.v

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins ${eco_prefix}*/*] -format full_clock_expanded > $reports_dir/eco_patch_setup.txt
report_checks -path_delay min -through [get_pins ${eco_prefix}*/*] -format full_clock_expanded > $reports_dir/eco_patch_hold.txt
