# A compact die of 172.2 x 123.0 um, 1.4:1 within the rounding but 21,181 um2, over the
# specification's goal.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [expr {[$die xMin] + round(172.2 * $dbu)}] [expr {[$die yMin] + round(123.0 * $dbu)}]
$block setDieArea $outline
