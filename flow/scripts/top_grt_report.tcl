# CONGESTION AT THE SPINE AND THE INNER CORNER
# Usage over capacity of the global router's cells, by layer, in the spine west and east of the
# inner corner and in a 40 um square on the corner itself.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  utl::error FLW 970 "the global router left no congestion map"
}
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set north $::env(BMOD_NORTH_ROW_Y)
set spine_bottom [expr {$north - $::env(BMOD_SPINE_WIDTH)}]
set areas [list \
  spine_west [list 0 $spine_bottom [expr {$width / 2 - 20}] $north] \
  spine_east [list [expr {$width / 2 + 20}] $spine_bottom $width $north] \
  inner_corner [list [expr {$width / 2 - 20}] [expr {$height / 2 - 20}] [expr {$width / 2 + 20}] [expr {$height / 2 + 20}]]]

set xs [$grid getGridX]
set ys [$grid getGridY]
foreach {area box} $areas {
  lassign $box x0 y0 x1 y1
  set x_first [$grid getXIdx [expr {round($x0 * $dbu)}]]
  set x_last [$grid getXIdx [expr {round($x1 * $dbu)}]]
  set y_first [$grid getYIdx [expr {round($y0 * $dbu)}]]
  set y_last [$grid getYIdx [expr {round($y1 * $dbu)}]]
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set usage 0
    set capacity 0
    set worst 0.0
    set full 0
    for { set x $x_first } { $x <= $x_last } { incr x } {
      for { set y $y_first } { $y <= $y_last } { incr y } {
        set cell_capacity [$grid getCapacity $layer $x $y]
        set cell_usage [$grid getUsage $layer $x $y]
        set usage [expr {$usage + $cell_usage}]
        set capacity [expr {$capacity + $cell_capacity}]
        if { $cell_capacity > 0 } {
          set worst [expr {max($worst, double($cell_usage) / $cell_capacity)}]
        }
        if { $cell_usage > $cell_capacity } {
          incr full
        }
      }
    }
    set average [expr {$capacity > 0 ? double($usage) / $capacity : 0.0}]
    puts [format "figure congestion %s %s average %.2f worst %.2f overflowing %d" \
      $area $layer_name $average $worst $full]
  }
}
