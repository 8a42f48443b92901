# rc_req_valid is placed on the east edge among the AXI pins, as a pin
# constraint with the wrong side would place it.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bterm [$block findBTerm rc_req_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]

puts "move_pin: rc_req_valid on [$layer getName] from [expr {[$box xMin] / double($dbu)}] um to the east edge"
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
write_db $::env(BAD_DB)
