# Faults for the pin rules of the compact outline: the two southmost west pins change
# places, and reg_ack leaves the north edge for the west edge below the transform pins.

set block [ord::get_db_block]
set west {}
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == 0} { lappend west [list [$box yMin] $bterm] }
}
lassign [lsort -integer -index 0 $west] first second
proc move_pin {bterm dx dy} {
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$rect
}
set step [expr {[lindex $second 0] - [lindex $first 0]}]
move_pin [lindex $first 1] 0 $step
move_pin [lindex $second 1] 0 [expr {-$step}]

set ack [$block findBTerm reg_ack]
set box [[lindex [$ack getBPins] 0] getBBox]
move_pin $ack [expr {-[$box xMin]}] [expr {[lindex $first 0] - 20000 - [$box yMin]}]
