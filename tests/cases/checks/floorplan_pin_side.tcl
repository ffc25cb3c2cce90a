# ing_valid moved to the east half of the north edge, among the return pins
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm ing_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {[$die xMax] * 9 / 10}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
write_db $::env(CASE_OUT)
