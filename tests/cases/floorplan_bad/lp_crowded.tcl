# Faults for the floorplan check of the low-power block: 2,000 um2 of extra cells, which
# takes the low-power block past its 55% bound, and tf_data[0] one track off the abstract's
# place

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set die [$block getDieArea]
for {set count 0} {$count * $area < 2000.0} {incr count} {
    set inst [odb::dbInst_create $block $master crowded_$count]
    $inst setLocation [expr {[$die xMin] + 20000}] [expr {[$die yMin] + 60000}]
    $inst setPlacementStatus PLACED
}

set box [lindex [[lindex [[$block findBTerm {tf_data[0]}] getBPins] 0] getBoxes] 0]
set pin [[$block findBTerm {tf_data[0]}] getBPins]
set layer [$box getTechLayer]
set rect [list [$box xMin] [expr {[$box yMin] + 192}] [$box xMax] [expr {[$box yMax] + 192}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$rect
