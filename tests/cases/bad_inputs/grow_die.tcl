# The die grows by one row height at the top, away from the north pins. Its
# aspect stays within 1% of 4:1, so the frozen outline and the north pin
# side are what no longer hold.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
puts [format "grow_die: die top from %d to %d" [$die yMax] [expr {[$die yMax] + $row}]]
write_db $::env(BAD_DB)
