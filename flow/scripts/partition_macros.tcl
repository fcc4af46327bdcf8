set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# SRAMS BY MASTER
set queues {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend queues [list [$inst getName] $inst] }
    fakeram7_256x32 { lappend tables [list [$inst getName] $inst] }
  }
}
if { [llength $queues] != 4 || [llength $tables] != 1 } {
  utl::error FLW 901 "expected four fakeram_256x64 and one fakeram7_256x32,\
    found [llength $queues] and [llength $tables]"
}
set queues [lsort -dictionary -index 0 $queues]
set table [lindex $tables 0 1]

# ROW ALONG THE NORTH EDGE
# Two back-to-back queue pairs and the table at the east end, nearest the mixer.
# SRAM pins sit on the west edge in R0, so R0 faces west and MY faces east.
# The free width goes to the three pin channels in proportion to the pins that face them.
set queue_width [expr {[[[lindex $queues 0 1] getMaster] getWidth] / double($dbu)}]
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$table getMaster] getHeight] / double($dbu)}]
set free [expr {$core_ux - $core_lx - 4 * $queue_width - $table_width}]
if { $free < 30.0 } {
  utl::error FLW 902 "core is [expr {$core_ux - $core_lx}] um wide, too narrow for the SRAM row"
}
proc snap_site { value } {
  return [expr {round($value / 0.054) * 0.054}]
}
set west_channel [snap_site [expr {$free * 0.25}]]
set middle_channel [snap_site [expr {$free * 0.45}]]
# Rounded down to the M4 track pitch, as place_macro would round it up and out of the core.
set y [expr {floor(($core_uy - $sram_height) / 0.048) * 0.048}]

set x [expr {$core_lx + $west_channel}]
set column 0
foreach entry $queues {
  set inst [lindex $entry 1]
  set orient [expr {$column % 2 == 0 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $queue_width}]
  if { $column == 1 } {
    set x [expr {$x + $middle_channel}]
  }
  incr column
}
set x [expr {$core_ux - $table_width}]
place_macro -macro_name [$table getName] -location [list $x $y] -orientation R0
$table setPlacementStatus FIRM

foreach inst [concat [lmap entry $queues { lindex $entry 1 }] $table] {
  set box [$inst getBBox]
  puts [format "SRAM %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
