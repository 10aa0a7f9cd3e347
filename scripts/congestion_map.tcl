# Congestion map of a globally routed block, from its routing guides, read by region
#
# Each gcell's load on a layer is the number of nets whose guide covers it, over the layer's
# tracks through it; a layer under an SRAM's obstruction has none there. The map takes the
# preferred direction of each layer and keeps the busier of the horizontal and the vertical
# layers. Regions are found from the SRAMs and the bank regions of the floorplan.

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_db $::env(ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "no routing guides in $::env(ODB): it has no gcell grid" }
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
if {$columns < 2 || $rows < 2} { error "no gcell grid in $::env(ODB)" }
proc column_of {x} { expr {max(0, min($::columns - 1, [lsearch -sorted -integer -bisect $::xs $x]))} }
proc row_of {y} { expr {max(0, min($::rows - 1, [lsearch -sorted -integer -bisect $::ys $y]))} }

# routing layers and their tracks per gcell
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
set layers {}
for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    dict set layers [$layer getName] [list [$layer getDirection] [um [$layer getPitch]]]
}

# SRAM obstructions below M5
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc blocked {layer column row} {
    set level [[$::tech findLayer $layer] getRoutingLevel]
    if {$level >= 5} { return 0 }
    set x [expr {([lindex $::xs $column] + [lindex $::xs [expr {$column + 1}]]) / 2}]
    set y [expr {([lindex $::ys $row] + [lindex $::ys [expr {$row + 1}]]) / 2}]
    foreach inst $::macros {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# nets per gcell and layer
set guides 0
array set demand {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set covered {}
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {![dict exists $layers $layer]} continue
        incr guides
        set box [$guide getBox]
        for {set column [column_of [$box xMin]]} {[lindex $xs $column] < [$box xMax] && $column < $columns} {incr column} {
            for {set row [row_of [$box yMin]]} {[lindex $ys $row] < [$box yMax] && $row < $rows} {incr row} {
                dict set covered "$layer,$column,$row" 1
            }
        }
    }
    foreach key [dict keys $covered] { incr demand($key) }
}
if {!$guides} { error "no routing guides in $::env(ODB)" }

# load by direction
set map [open $::env(MAP) w]
puts $map "die [um [$die dx]] [um [$die dy]]"
array set load {}
for {set column 0} {$column < $columns} {incr column} {
    set width [um [expr {[lindex $xs [expr {$column + 1}]] - [lindex $xs $column]}]]
    for {set row 0} {$row < $rows} {incr row} {
        set height [um [expr {[lindex $ys [expr {$row + 1}]] - [lindex $ys $row]}]]
        set used {HORIZONTAL 0 VERTICAL 0}
        set tracks {HORIZONTAL 0 VERTICAL 0}
        dict for {layer shape} $layers {
            lassign $shape direction pitch
            if {[blocked $layer $column $row]} continue
            dict incr tracks $direction [expr {int(($direction eq "HORIZONTAL" ? $height : $width) / $pitch)}]
            if {[info exists demand($layer,$column,$row)]} { dict incr used $direction $demand($layer,$column,$row) }
        }
        set worst 0.0
        foreach direction {HORIZONTAL VERTICAL} {
            if {[dict get $tracks $direction] > 0} {
                set worst [expr {max($worst, double([dict get $used $direction]) / [dict get $tracks $direction])}]
            } elseif {[dict get $used $direction] > 0} {
                set worst 9.99
            }
        }
        set load($column,$row) $worst
        puts $map [format "gcell %.3f %.3f %.3f %.3f %.3f" [um [lindex $xs $column]] [um [lindex $ys $row]] \
            [um [lindex $xs [expr {$column + 1}]]] [um [lindex $ys [expr {$row + 1}]]] $worst]
    }
}

# regions
set north_bottom [$die yMax]
set south_top [$die yMin]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] > [$die yCenter]} { set north_bottom [expr {min($north_bottom, [$box yMin])}] }
    if {[$box yMax] < [$die yCenter]} { set south_top [expr {max($south_top, [$box yMax])}] }
    # channel beside the pin edge, the east one in MY
    set reach [expr {round($channel_width * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        dict set regions "channel [$inst getName]" [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    } else {
        dict set regions "channel [$inst getName]" [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    }
}
set core [$block getCoreArea]
if {$south_top < $north_bottom && $south_top > [$die yMin]} {
    dict set regions band [list [$core xMin] $south_top [$core xMax] $north_bottom]
}
set array {}
foreach region [$block getRegions] {
    if {![string match bank_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        if {$array eq {}} {
            set array [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $array x0 y0 x1 y1
            set array [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
if {$array ne {}} { dict set regions array $array }
dict set regions die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

puts [format "%-44s %7s %7s %7s %7s" region gcells mean p99 over90]
dict for {name area} $regions {
    lassign $area x0 y0 x1 y1
    set values {}
    for {set column [column_of $x0]} {$column < $columns && [lindex $xs $column] < $x1} {incr column} {
        for {set row [row_of $y0]} {$row < $rows && [lindex $ys $row] < $y1} {incr row} {
            lappend values $load($column,$row)
        }
    }
    if {![llength $values]} { error "region $name holds no gcell" }
    set values [lsort -real $values]
    set over [llength [lmap value $values { expr {$value > 0.9 ? 1 : [continue]} }]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set p99 [lindex $values [expr {int(0.99 * ([llength $values] - 1))}]]
    puts [format "%-44s %7d %6.0f%% %6.0f%% %7d" [string range $name 0 43] [llength $values] [expr {100 * $mean}] [expr {100 * $p99}] $over]
}
close $map
puts "congestion_map: $guides guides on [array size demand] gcell layers"
