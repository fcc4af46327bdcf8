set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side $::env(BMOD_PARTITION_SIDE)
set channel $::env(BMOD_CHANNEL_WIDTH)
set margin $::env(BMOD_MARGIN)
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# MACROS BY MASTER
set partitions {}
set plans {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bmod_partition { lappend partitions [list [$inst getName] $inst] }
    fakeram_256x64 { lappend plans [list [$inst getName] $inst] }
  }
}
if { [llength $partitions] != 4 || [llength $plans] != 2 } {
  utl::error FLW 921 "expected four bmod_partition and two fakeram_256x64,\
    found [llength $partitions] and [llength $plans]"
}
set partitions [lsort -dictionary -index 0 $partitions]
set plans [lsort -dictionary -index 0 $plans]

# PARTITIONS
# P0 to P2 stand on the north edge with their pins south on the spine, P3 sits in the
# southwest with its pins north. P2 is mirrored so that its sample pins face the hub.
set north $::env(BMOD_NORTH_ROW_Y)
set spine $::env(BMOD_SPINE_WIDTH)
set places [list \
  [list $margin $north R0] \
  [list [expr {$margin + $side + $channel}] $north R0] \
  [list [expr {$margin + 2 * ($side + $channel)}] $north MY] \
  [list $margin [expr {$north - $spine - $side}] MX]]
# The north row reaches past the core, which stops one margin short of the north edge under the
# pins there, so the partitions are placed in the database rather than by place_macro.
foreach entry $partitions place $places {
  lassign $place x y orient
  set inst [lindex $entry 1]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# PLAN SRAMS
# Stacked against the north edge of the east strip, pins west toward the AHB logic.
set sram [lindex $plans 0 1]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set x [expr {$width - $margin - $sram_width}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
foreach entry $plans {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {floor(($y - $sram_height - 2 * $::env(MACRO_ROWS_HALO_Y)) / 0.048) * 0.048}]
}

foreach entry [concat $partitions $plans] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "MACRO %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
