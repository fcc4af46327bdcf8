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

# PORT GROUPS
# The groups sit far apart, on branches of the tree that ended up to 90 ps apart at SS (t09), while
# the budgets count from one mean. A group that is clocked early gets a leaf of its own behind delay
# buffers, fed from the leaf of its first register, until it is within 10 ps of the latest group.
proc group_pins { group } {
  set pins {}
  foreach inst [[[ord::get_db_block] findRegion $group] getRegionInsts] {
    set clock [$inst findITerm CLK]
    if { $clock != "NULL" } {
      lappend pins $clock
    }
  }
  return $pins
}

proc group_mean { group } {
  sta::worst_slack_cmd min
  set arrivals {}
  foreach clock [group_pins $group] {
    set pin [get_pins [[$clock getInst] getName]/CLK]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend arrivals [sta::time_sta_ui [$path arrival]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set block [ord::get_db_block]
# The buffer that drives the registers is the tree's own BUFx12, the others are small.
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set latest 0.0
foreach group {stream strobe dac} {
  set means($group) [group_mean $group]
  set latest [expr {max($latest, $means($group))}]
}
foreach group {stream strobe dac} {
  set count 0
  set mean $means($group)
  if { $latest - $mean > 10.0 } {
    set pins [group_pins $group]
    set leaf [[lindex $pins 0] getNet]
    set net [odb::dbNet_create $block "port_clock_$group"]
    $net setSigType CLOCK
    foreach clock $pins {
      $clock disconnect
      $clock connect $net
    }
    # Each delay buffer goes in at the head of the chain, next to the group's first register.
    set place [[[lindex $pins 0] getInst] getLocation]
    set head $net
    set head_pin ""
    while { $latest - $mean > 10.0 && $count < 12 } {
      set master [expr {$count == 0 ? $leaf_master : $delay_master}]
      set delay [odb::dbInst_create $block $master "port_clock_${group}_delay_$count"]
      $delay setLocation {*}$place
      $delay setPlacementStatus PLACED
      if { $head_pin != "" } {
        set head [odb::dbNet_create $block "port_clock_${group}_link_$count"]
        $head setSigType CLOCK
        $head_pin disconnect
        $head_pin connect $head
      }
      [$delay findITerm Y] connect $head
      [$delay findITerm A] connect $leaf
      set head_pin [$delay findITerm A]
      incr count
      estimate_parasitics -placement
      set mean [group_mean $group]
    }
  }
  puts [format "Port registers %s: mean %.1f ps at the slow corner after %d delay buffers, latest group %.1f ps" \
    $group $mean $count $latest]
}
estimate_parasitics -placement
