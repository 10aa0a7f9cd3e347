# An ordinary scan flop cut off scan_en and its SE tied low as a spare's is, for the floorplan check

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare12_* [$inst getName]]} break
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spare12_c999_tielo]
$tie setLocation {*}[$inst getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block spare12_c999_low]
[$tie findITerm L] connect $low
set enable [$inst findITerm SE]
$enable disconnect
$enable connect $low
puts "spare-like tie on the SE of [$inst getName]"
