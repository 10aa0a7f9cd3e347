# Netlist queries of the scan stages

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Flops whose D input the net reaches through buffers and inverters
proc flops_fed_by {nets} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
            }
        }
    }
    return [lsort -unique $found]
}

# Removes a tie cell's net and the cell once nothing reads it.
proc remove_dead_ties {net} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    if {[llength [$net getBTerms]]} return
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
}

# The cell that drives a net, or NULL for a port or an undriven net
proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The clock port that reaches a register, through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net [[lindex [lsearch -all -inline -not [lmap i [$driver getITerms] { expr {[$i isInputSignal] ? $i : ""} }] ""] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Registers in the fan-in of a D input, a few gates deep
proc registers_behind {inst {depth 4}} {
    set found {}
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            if {[[$driver getMaster] isSequential]} {
                lappend found $driver
                continue
            }
            foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { lappend next [$iterm getNet] } }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $found]
}
