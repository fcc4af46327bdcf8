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
# P0 to P2 fill the north row with their pins south on the spine, P3 sits in the
# southwest with its pins north. P2 is mirrored so that its sample pins face the hub.
# The core margin comes out of the channel under P3, so the spine keeps its full width.
set north [expr {$height - $margin - $side}]
set places [list \
  [list $margin $north R0] \
  [list [expr {$margin + $side + $channel}] $north R0] \
  [list [expr {$margin + 2 * ($side + $channel)}] $north MY] \
  [list $margin [expr {$north - $channel - $side}] MX]]
foreach entry $partitions place $places {
  lassign $place x y orient
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# PLAN SRAMS
# Stacked against the north edge of the east strip, pins west toward the AHB logic.
set sram [lindex $plans 0 1]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set x [expr {$width - $margin - $sram_width}]
set y [expr {floor(($height - $margin - $sram_height) / 0.048) * 0.048}]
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
