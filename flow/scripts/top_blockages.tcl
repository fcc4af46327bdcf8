# SPINE EAST OF THE INNER CORNER
# Every net between the hub and P1, P2 or the east strip passes the spine between the notch and
# the north row. The placer packed cells into it and global routing overflowed there (t07), so it
# gets a soft blockage: global placement keeps out, while repair buffers may still be placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set x0 [expr {$width / 2}]
set y0 [expr {$height / 2}]
set x1 [expr {$width - $::env(BMOD_STRIP_WIDTH)}]
set y1 $::env(BMOD_NORTH_ROW_Y)
set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
$blockage setSoft
puts [format "Soft blockage over the east spine: %.2f %.2f to %.2f %.2f" $x0 $y0 $x1 $y1]
