# One operand register of bank 2 lane 1 is moved 60 um away from its bank, towards the die centre.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {(?:^|\.)u_bank2\.operand_q\\?\[16\\?\]} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set die [$block getDieArea]
    set step [expr {60 * [$block getDefUnits]}]
    set x [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? $x + $step : $x - $step}]
    $inst setLocation $x $y
    incr moved
}
if {$moved != 1} { error "damage: found $moved operand registers to move" }
