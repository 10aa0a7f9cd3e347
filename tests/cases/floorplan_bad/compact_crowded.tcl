# Faults for the outline rules of the compact outline: 1,300 um2 of extra cells, about 7
# points over the start and over the placed bound, and the south row's coefficient SRAM
# moved east until its halo meets the keep-out.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set die [$block getDieArea]
for {set count 0} {$count * $area < 1300.0} {incr count} {
    set inst [odb::dbInst_create $block $master crowded_$count]
    $inst setLocation [expr {[$die xMin] + 120000}] [expr {[$die yMin] + 60000}]
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {[string match *u_coefficient*u_sram1* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - 22000 - [[$inst getMaster] getWidth] - 1000}] [lindex [$inst getLocation] 1]
    }
}
