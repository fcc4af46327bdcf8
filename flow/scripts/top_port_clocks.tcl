# PORT REGISTER CLOCKS
# The tree builder balances the port registers with every other flop, and may leave one of them on a
# late leaf: dac_valid came 50 ps after the other DAC registers (t08). A port register more than
# 15 ps from its group's median is moved onto the leaf that clocks most of its group.
sta::worst_slack_cmd min
foreach group {stream strobe dac} {
  set region [[ord::get_db_block] findRegion $group]
  if { $region == "NULL" } {
    utl::error FLW 980 "no port-register region $group"
  }
  set entries {}
  set leaves {}
  foreach inst [$region getRegionInsts] {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend entries [list $clock [sta::time_sta_ui [$path arrival]]]
    dict incr leaves [[$clock getNet] getName]
  }
  set arrivals [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set moved 0
  foreach entry $entries {
    lassign $entry clock arrival
    if { abs($arrival - $median) > 15.0 && [[$clock getNet] getName] != $common } {
      $clock disconnect
      $clock connect [[ord::get_db_block] findNet $common]
      incr moved
    }
  }
  puts [format "Port registers %s: median %.1f ps at the slow corner, %d moved onto %s" $group $median $moved $common]
}
estimate_parasitics -placement
