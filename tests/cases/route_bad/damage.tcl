# Moves one routed register two sites east, off the ends of its wires.
set inst [[ord::get_db_block] findInst {u_lane0.g_tap[5].u_multiplier.sum_q[16]$_DFF_P_}]
if {$inst eq "NULL"} { error "the damaged register is not in the layout" }
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 108}] $y
