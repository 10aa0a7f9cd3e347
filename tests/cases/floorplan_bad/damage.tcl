# Faults for the floorplan check, applied to a good placed layout before it is checked

set block [ord::get_db_block]
proc sram {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    error "no SRAM matches $pattern"
}

# DL2 turned, and CF1 unmirrored so that its pins face CF0's
foreach {pattern orient} {*u_delay_line*u_sram2* R90 *u_coefficient*u_sram1* R0} {
    set inst [sram $pattern]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
}

# a cell inside the keep-out
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 10000}] [expr {[$die yMin] + 5000}]
        break
    }
}

# a scan chain cut at its fifth flop
set cut 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [incr cut] == 5} {
        [$inst findITerm SI] disconnect
        break
    }
}

# routing allowed above M7
set signal_layers M2-M8

# a scan flop cut off scan_en
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
    }
}

# tf_valid moved to the north edge
set bterm [$block findBTerm tf_valid]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] 100000 [expr {[$die yMax] - 500}] 100024 [$die yMax]
$bpin setPlacementStatus PLACED

# a start other than 50%
set core_utilization 0.45

# a square outline asked for
set core_aspect 1.0

# SLVT cells over the 35% share
set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] *_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name]} continue
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    if {[incr swapped] > 0.4 * [llength $cells]} break
}

# a signal wire on M2 across the keep-out
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {[$die xMax] - 30000}] [expr {[$die yMin] + 10080}]
$encoder addPoint [expr {[$die xMax] - 2000}] [expr {[$die yMin] + 10080}]
$encoder end
