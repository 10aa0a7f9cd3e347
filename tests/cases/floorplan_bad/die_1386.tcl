# The die of the first full pass: 1.4:1 was applied to the core, and the margins then
# made the die 199.098 x 143.640 um, 1.386:1.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [expr {[$die xMin] + round(199.098 * $dbu)}] [expr {[$die yMin] + round(143.640 * $dbu)}]
$block setDieArea $outline
