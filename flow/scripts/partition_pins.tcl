set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PIN GROUPS, WEST TO EAST
# smp_* ends the edge at the east, which faces the hub in R0.
set groups {
  {sym_*}
  {cfg_*}
  {clk rst_n seq_sync scan_en test_mode scan_in* scan_out*}
  {ctx_*}
  {smp_*}
}
set names {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  lappend names [$bterm getName]
}
set ordered {}
foreach group $groups {
  set members {}
  foreach name $names {
    foreach pattern $group {
      if { [string match $pattern $name] } {
        lappend members $name
        break
      }
    }
  }
  foreach name [lsort -dictionary $members] {
    if { $name ni $ordered } {
      lappend ordered $name
    }
  }
}
foreach name $names {
  if { $name ni $ordered } {
    utl::error FLW 903 "pin $name belongs to no pin group"
  }
}

# SOUTH EDGE ON M5
# Even spacing on the M5 track grid, clear of the corners by 2 um.
set track_pitch 0.048
set track_offset 0.012
set first [expr {[$core xMin] / double($dbu) + 2.0}]
set last [expr {[$core xMax] / double($dbu) - 2.0}]
set count [llength $ordered]
set step [expr {($last - $first) / ($count - 1)}]
if { $step < 4 * $track_pitch } {
  utl::error FLW 904 "$count pins do not fit on the south edge"
}
set index 0
foreach name $ordered {
  set x [expr {$first + $index * $step}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.6} \
    -force_to_die_boundary
  incr index
}
puts "Placed $count pins on the south edge, [format %.3f $step] um apart"
