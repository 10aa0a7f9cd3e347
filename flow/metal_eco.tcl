# Procedures of a metal-only change on the released 1.2 layout: spares are rewired, and
# no cell is added, removed, moved or resized

set metal_prefix eco13_
set used_spares {}
set touched_nets {}
set moved_clock_pins {}

proc db_object {value} { regexp {^_[0-9a-f]+_p_odb__} $value }

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
}

# The database keeps the escaped brackets of a flattened register name, as the netlist
# writes them.
proc database_name {name} { string map {[ \\[ ] \\]} $name }

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} { error "metal patch: no instance $name in the released layout" }
    return $inst
}

proc find_pin {name pin} {
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal patch: $name has no pin $pin" }
    return $iterm
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# net on a pin of the released layout
proc pin_net {name pin} {
    set net [[find_pin $name $pin] getNet]
    if {$net eq "NULL"} { error "metal patch: $name/$pin is not connected" }
    return $net
}

# The nets that carry the signal of NET through buffers and inverters, each with its
# polarity against NET (0 same, 1 inverted).
proc signal_nets {net} {
    set found [list [list $net 0]]
    for {set index 0} {$index < [llength $found]} {incr index} {
        lassign [lindex $found $index] current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|HB|INV)} [$master getName]]} continue
            set flip [string match INV* [$master getName]]
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [list [$out getNet] [expr {$inverted ^ $flip}]] }
            }
        }
    }
    return $found
}

# The signal at a pin of the released layout, in the polarity asked for (same or
# inverted), taken from the copy whose logic loads lie nearest to the spare that uses it.
proc signal_near {name pin polarity spare} {
    set want [expr {$polarity eq "inverted"}]
    lassign [inst_center [find_instance $spare]] x y
    set best ""
    set best_distance Inf
    foreach entry [signal_nets [pin_net $name $pin]] {
        lassign $entry net inverted
        if {$inverted != $want} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [inst_center [$iterm getInst]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "metal patch: no $polarity copy of $name/$pin with a logic load" }
    return $best
}

proc port_near {port polarity spare} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "metal patch: no port $port" }
    set want [expr {$polarity eq "inverted"}]
    lassign [inst_center [find_instance $spare]] x y
    set best ""
    set best_distance Inf
    foreach entry [signal_nets [$bterm getNet]] {
        lassign $entry net inverted
        if {$inverted != $want} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [inst_center [$iterm getInst]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "metal patch: no $polarity copy of port $port with a logic load" }
    return $best
}

proc named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "metal patch: no net $name in the released layout" }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set full $::metal_prefix$name
    set net [$block findNet $full]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $full] }
    return $net
}

# The pin is taken off its net, which is returned for the new logic to use.
proc take_pin {name pin} {
    set iterm [find_pin $name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "metal patch: $name/$pin is not connected" }
    $iterm disconnect
    touch $net
    return $net
}

# A spare takes the new logic. Only a spare still unused may be taken: every input on its
# own cluster's tie nets and every output open. PINS gives each pin a net of the layout,
# the name of a new net, or low or high for the cluster's tie nets. Pins not named stay on
# their ties.
proc use_spare {spare function pins} {
    set inst [find_instance $spare]
    set cluster [join [lrange [split $spare _] 0 1] _]
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { error "metal patch: $spare/$pin already drives [$net getName]" }
        if {[$iterm isInputSignal] && $pin ne "CLK" && ($net eq "NULL" || ![string match ${cluster}_* [$net getName]])} {
            error "metal patch: $spare/$pin is not on its cluster's tie nets, so $spare is in use"
        }
    }
    foreach {pin value} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "metal patch: $spare has no pin $pin" }
        if {$value in {low high}} {
            set target [$block findNet ${cluster}_$value]
            if {$target eq "NULL"} { error "metal patch: no tie net ${cluster}_$value" }
        } elseif {[db_object $value]} {
            set target $value
        } else {
            set target [new_net $value]
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            touch $old
        }
        $iterm connect $target
        touch $target
    }
    lappend ::used_spares [list $spare $function]
    return $inst
}

# A spare flop becomes a register of the new logic. It takes the scan enable of ANCHOR, a
# register of the same clock and gating on the same leaf, and joins the chain right after
# it. A flop on another leaf would move its clock pin, which the release does not allow.
proc use_spare_register {spare function anchor pins} {
    set inst [use_spare $spare $function $pins]
    set previous [find_instance $anchor]
    set clock [[$previous findITerm CLK] getNet]
    if {[[$inst findITerm CLK] getNet] ne $clock} {
        error "metal patch: $spare is not on the clock leaf [$clock getName] of its anchor $anchor"
    }
    set scan_enable [$inst findITerm SE]
    $scan_enable disconnect
    $scan_enable connect [[$previous findITerm SE] getNet]
    touch [[$previous findITerm SE] getNet]
    set next [next_in_chain $previous]
    if {[lindex $next 0] ne "flop"} { error "metal patch: the chain after $anchor does not go on to a scan flop" }
    set next_scan_in [[lindex $next 1] findITerm SI]
    set chain_net [$next_scan_in getNet]
    $next_scan_in disconnect
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $chain_net
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} { error "metal patch: $spare/QN has no net" }
    $next_scan_in connect $out
    touch $chain_net
    touch $out
    puts "metal patch: $spare joins the chain after $anchor"
    return $inst
}

# The next element on a flop's QN net is a scan flop's SI, a lockup latch or a scan
# output, on the net itself or behind buffers and inverters.
proc next_in_chain {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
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
                foreach out [$other getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return ""
}

# the used spares, one a line with the function that each serves
proc write_used_spares {path} {
    set out [open $path w]
    puts $out "# spares used by the metal-only change: instance, function"
    foreach entry $::used_spares { puts $out [join $entry " "] }
    close $out
}
