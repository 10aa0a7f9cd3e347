# Procedures shared by the stages that change a frozen, released layout

set eco_prefix eco11_

# options that only the place and route tool in use takes, from its make include
set eco_repair_options {}
if {[info exists ::env(ECO_HOOKS)]} { source $::env(ECO_HOOKS) }

# Every instance of the frozen layout keeps its place: its status, place and master are
# recorded so that the change report can compare them, and it is locked until the stage
# writes its database.
proc freeze_layout {} {
    set block [ord::get_db_block]
    set ::frozen_state {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set ::frozen_state $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { $inst setPlacementStatus LOCKED }
    }
    puts "eco: [dict size $::frozen_state] instances of the frozen layout locked"
}

# The frozen logic is kept from resizing and removal once the patch has rewired it.
proc keep_frozen_logic {} {
    set names [lmap name [dict keys $::frozen_state] { expr {[string match *FILLER* $name] ? [continue] : $name} }]
    set_dont_touch [get_cells $names]
    set ::frozen_logic_kept 1
    puts "eco: [llength $names] frozen instances kept from resizing"
}

# The frozen instances get their own placement status back before the database is written.
proc release_layout {} {
    set block [ord::get_db_block]
    set names {}
    dict for {name state} $::frozen_state {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus [lindex $state 3]
        lappend names $name
    }
    if {[info exists ::frozen_logic_kept]} {
        unset_dont_touch [get_cells [lmap name $names { expr {[string match *FILLER* $name] ? [continue] : $name} }]]
    }
}

# signature of the wiring of every net, to count the nets that routing changed
proc wire_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set signatures [$net getName] none
            continue
        }
        set box [$wire getBBox]
        dict set signatures [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $signatures
}

# Cells added, removed, resized and moved against the frozen layout, and nets rerouted
# against the wiring before the stage, written to REPORT and printed in short.
proc report_changes {report wires_before} {
    set block [ord::get_db_block]
    set added {}
    set resized {}
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::frozen_state $name]} {
            lappend added "$name [[$inst getMaster] getName]"
            continue
        }
        lassign [dict get $::frozen_state $name] master location orient
        if {[[$inst getMaster] getName] ne $master} { lappend resized "$name $master -> [[$inst getMaster] getName]" }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved "$name $location -> [$inst getLocation]" }
    }
    set removed {}
    dict for {name state} $::frozen_state {
        if {[$block findInst $name] eq "NULL"} { lappend removed "$name [lindex $state 0]" }
    }
    set wires_after [wire_signatures]
    set rerouted {}
    dict for {name signature} $wires_after {
        if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} { lappend rerouted $name }
    }
    set counts [format "%d cells added, %d removed, %d resized, %d moved, %d nets rerouted" \
        [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]
    set out [open $report w]
    puts $out $counts
    foreach line $added { puts $out "added $line" }
    foreach line $removed { puts $out "removed $line" }
    foreach line $resized { puts $out "resized $line" }
    foreach line $moved { puts $out "moved $line" }
    foreach name $rerouted { puts $out "rerouted $name" }
    close $out
    puts "eco: $counts"
    return [list [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]
}

# Incremental routing of the changed nets. Their old wires are destroyed so that each
# is routed whole, and a net that the router names as unroutable (a pin without an
# access point, seen on untouched nets) is added and the route run again.
proc route_changed_nets {nets report} {
    set block [ord::get_db_block]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set named {}
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {
            detailed_route -output_drc $report \
                -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer -verbose 1
        } message]} {
            break
        }
        set names [regexp -all -inline {net ([^ ]+)} $message]
        set found {}
        foreach {match name} $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && $name ni $named} { lappend found $net; lappend named $name }
        }
        if {![llength $found]} { error "detailed routing of the ECO failed: $message" }
        puts "eco: the router named [llength $found] more nets: [join [lmap net $found { $net getName }] {, }]"
        global_route -start_incremental
        foreach net $found {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
    }
    return $named
}

# Each new cell takes the nearest span of sites that only fill cells cover, so no frozen
# cell gives way, and those fill cells are removed. The rows were filled wherever a cell
# may stand, so a span under fill is a legal place. AIM gives each cell its point in
# database units, and the names of the removed fill cells are returned.
proc place_in_fill {cells aim} {
    set block [ord::get_db_block]
    set rows {}
    set row_items {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
        dict set row_items [$box yMin] {}
    }
    set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    set row_base [lindex [lsort -integer [dict keys $row_items]] 0]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [lsearch -exact $cells $inst] >= 0} continue
        set cell [$inst getBBox]
        set fill [expr {[lsearch -exact $::filler_masters [[$inst getMaster] getName]] >= 0}]
        set first [expr {$row_base + max(0, ([$cell yMin] - $row_base) / $row_height) * $row_height}]
        for {set ylow $first} {$ylow < [$cell yMax]} {incr ylow $row_height} {
            if {[dict exists $row_items $ylow]} { dict lappend row_items $ylow [list [$cell xMin] [$cell xMax] $inst $fill] }
        }
    }

    set removed_fill {}
    set dbu [$block getDefUnits]
    foreach inst $cells {
        if {![dict exists $aim $inst]} { error "eco: no place to aim at for [$inst getName]" }
        lassign [dict get $aim $inst] x y
        set width [[$inst getMaster] getWidth]
        set best ""
        set best_cost Inf
        foreach entry $rows {
            lassign $entry ylow yhigh xlow xhigh site orient
            if {abs(($ylow + $yhigh) / 2 - $y) > 12 * $row_height} continue
            # Spans covered by fill alone, from one other cell to the next. Rows at one
            # height are split by the SRAMs, so cells of the other segments are passed over.
            set start $xlow
            set contents [lsort -integer -index 0 [dict get $row_items $ylow]]
            foreach item [concat $contents [list [list $xhigh $xhigh "" 0]]] {
                lassign $item cell_low cell_high cell fill
                if {$fill || ($cell ne "" && ($cell_high <= $xlow || $cell_low >= $xhigh))} continue
                set span_low [expr {$xlow + int(ceil(double($start - $xlow) / $site)) * $site}]
                if {$cell_low - $span_low >= $width} {
                    set left [expr {min(max($span_low, $x - $width / 2), $cell_low - $width)}]
                    set left [expr {$xlow + (($left - $xlow) / $site) * $site}]
                    if {$left < $span_low} { set left [expr {$left + $site}] }
                    if {$left + $width <= $cell_low} {
                        set cost [expr {abs($left + $width / 2 - $x) + abs(($ylow + $yhigh) / 2 - $y)}]
                        if {$cost < $best_cost} {
                            set best [list $left $ylow $orient]
                            set best_cost $cost
                        }
                    }
                }
                set start [expr {max($start, $cell_high)}]
            }
        }
        if {$best eq ""} { error "eco: no span of fill near [$inst getName]" }
        lassign $best left ylow orient
        set kept {}
        foreach item [dict get $row_items $ylow] {
            lassign $item cell_low cell_high cell fill
            if {$fill && $cell_high > $left && $cell_low < $left + $width} {
                lappend removed_fill [$cell getName]
                odb::dbInst_destroy $cell
            } else {
                lappend kept $item
            }
        }
        lappend kept [list $left [expr {$left + $width}] $inst 0]
        dict set row_items $ylow $kept
        $inst setOrient $orient
        $inst setLocation $left $ylow
        $inst setPlacementStatus PLACED
        puts [format "eco: %s at (%.3f, %.3f), %.2f um from its aim" [$inst getName] [expr {$left / double($dbu)}] \
            [expr {$ylow / double($dbu)}] [expr {$best_cost / double($dbu)}]]
    }
    puts "eco: [llength $removed_fill] fill cells removed under [llength $cells] new cells"
    return $removed_fill
}
