# Scan chains reordered along the clock-tree leaves, once the tree stands

# The chains were stitched by location before the tree existed, so neighbouring flops of
# a chain often hang on different clock gates and leaves, and most of their Q to SI hops
# then missed hold by the skew between the leaves. Each run of flops between a chain's
# head and its lockup latch or scan output is put in a new order: every flop of a leaf
# before the chain moves on, the nearest leaf next, and a hop to a later leaf charged
# for the skew that hold repair would have to buffer. Membership, lockup latches and the
# first and last flop of every run stay as stitched.

set scan_skew_price 2.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The next element on a flop's QN net is a scan flop's SI, a lockup latch or a scan
# output, on the net itself or behind the buffers and inverter pairs that repair put on
# it. Behind an odd number of inverters it would change the chain's polarity.
proc next_in_chain {inst} {
    set nets [list [[$inst findITerm QN] getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set other [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set found ""
            if {[scan_flop $other] && $pin eq "SI"} { set found [list flop $other] }
            if {[string match scan_lockup_* [$other getName]] && $pin eq "D"} { set found [list end $iterm] }
            if {[string match scan_out_buffer_* [$other getName]]} { set found [list end $iterm] }
            if {$found ne ""} {
                if {$inverted} { error "the chain after [$inst getName] passes an odd number of inverters" }
                return $found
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

# buffers left with nothing to drive once the SI pins behind them are moved
proc remove_idle_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [$net getName] eq ""} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} continue
        set buffer [$driver getInst]
        set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set upstream [$input getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        lappend nets $upstream
    }
    return $removed
}

set flops [lmap inst [$block getInsts] { expr {[scan_flop $inst] ? $inst : [continue]} }]
set followers {}
foreach inst $flops {
    set next [next_in_chain $inst]
    if {$next eq ""} { error "scan flop [$inst getName] leads nowhere" }
    if {[lindex $next 0] eq "flop"} { dict set followers [lindex $next 1] $inst }
}
set heads [lmap inst $flops { expr {[dict exists $followers $inst] ? [continue] : $inst} }]

set moved 0
set idle 0
set cross_before 0
set cross_after 0
foreach head $heads {
    # the run as stitched
    set run [list $head]
    while {[lindex [set next [next_in_chain [lindex $run end]]] 0] eq "flop"} { lappend run [lindex $next 1] }
    set head_net [[$head findITerm SI] getNet]
    set tail [lindex $run end]

    set leaf {}
    set arrival {}
    set place {}
    foreach inst $run {
        set clock_pin [$inst findITerm CLK]
        dict set leaf $inst [[$clock_pin getNet] getName]
        dict set arrival $inst [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
        dict set place $inst [flop_center $inst]
    }
    foreach a [lrange $run 0 end-1] b [lrange $run 1 end] {
        if {[dict get $leaf $a] ne [dict get $leaf $b]} { incr cross_before }
    }

    # greedy walk from the run's head, which stays first as the tail stays last
    set current $head
    set position [dict get $place $head]
    set left [lrange $run 1 end-1]
    set order [list $head]
    while {[llength $left]} {
        set best ""
        set best_cost Inf
        set same_leaf [expr {$current ne "" ? [lmap inst $left { expr {[dict get $leaf $inst] eq [dict get $leaf $current] ? $inst : [continue]} }] : {}}]
        set candidates [expr {[llength $same_leaf] ? $same_leaf : $left}]
        lassign $position x y
        foreach inst $candidates {
            lassign [dict get $place $inst] cx cy
            set cost [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$current ne "" && ![llength $same_leaf]} {
                set cost [expr {$cost + $::scan_skew_price * max(0.0, [dict get $arrival $inst] - [dict get $arrival $current])}]
            }
            if {$cost < $best_cost} {
                set best $inst
                set best_cost $cost
            }
        }
        lappend order $best
        set left [lsearch -all -inline -exact -not $left $best]
        set current $best
        set position [dict get $place $best]
    }
    if {$tail ne $head} { lappend order $tail }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        if {[dict get $leaf $a] ne [dict get $leaf $b]} { incr cross_after }
    }

    # reconnect
    set freed {}
    foreach inst $run {
        set iterm [$inst findITerm SI]
        if {$inst ne $head} { lappend freed [$iterm getNet] }
        $iterm disconnect
    }
    set previous $head_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    foreach a $run b $order { if {$a ne $b} { incr moved } }
    incr idle [remove_idle_buffers $freed]
}
puts "scan_reorder: [llength $heads] runs, $moved of [llength $flops] flops moved, hops between leaves $cross_before before and $cross_after after, $idle idle buffers removed"
