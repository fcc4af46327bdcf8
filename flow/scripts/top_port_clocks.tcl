# PORT REGISTER CLOCKS
# The port budgets count from the mean clock arrival of the top's registers, and sign-off holds the
# port registers within 5% of the period of that mean. The tree builder left the groups far from it:
# the stream registers at the west end of the spine came 68 ps after the mean at SS and the DAC
# registers 22 ps before it (t09), and the stream inputs then took strings of hold buffers. Each group
# therefore gets leaves of its own, driven from a BUFx12 in its middle and fed from the tree (never the
# port itself) where the arrival suits, with delay buffers in front while it is more than 10 ps early. Arrivals are the fast
# corner's, as for the partitions' clock pins.
proc group_clock_pins { group } {
  set pins {}
  foreach inst [[[ord::get_db_block] findRegion $group] getRegionInsts] {
    set clock [$inst findITerm CLK]
    if { $clock != "NULL" } {
      lappend pins $clock
    }
  }
  return $pins
}

proc group_arrival { pins { min_max min } } {
  estimate_parasitics -placement
  sta::worst_slack_cmd min
  set total 0.0
  foreach clock $pins {
    set total [expr {$total + [clock_arrival [get_pins [[$clock getInst] getName]/CLK] $min_max]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The group's error against the registers' mean, shared between the fast and the slow corner as for
# the partitions' pins.
proc group_error { pins mean mean_slow } {
  set fast [group_arrival $pins min]
  set slow [group_arrival $pins max]
  return [list [expr {(($fast - $mean) + ($slow - $mean_slow)) / 2.0}] $fast $slow]
}

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The taps are measured again, since the constraints read after the partitions were attached put
# the tree about 48 ps later (266.0 ps against 314.0 ps at the registers, t11).
estimate_parasitics -placement
sta::worst_slack_cmd min
set taps [clock_taps $block $port]
set register_mean [lindex [register_mean] 0]
set register_mean_slow [lindex [register_mean max] 0]

foreach group {stream strobe dac} {
  set pins [group_clock_pins $group]
  if { [llength $pins] == 0 } {
    utl::error FLW 980 "no registers in the port-register region $group"
  }

  # LEAVES
  # At most 16 registers a leaf, in x order, and one buffer in the group's middle that drives the
  # leaves. One BUFx12 across the 69 stream registers gave 246.3 ps of clock-pin slew at TT (t12).
  set x 0
  set y 0
  foreach clock $pins {
    lassign [[$clock getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set buffer [odb::dbInst_create $block $leaf_master "port_clock_${group}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "port_clock_$group"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net

  set sorted {}
  foreach clock $pins {
    lassign [[$clock getInst] getLocation] px py
    lappend sorted [list $clock $px $py]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set leaves [expr {int(ceil([llength $sorted] / 16.0))}]
  set per_leaf [expr {int(ceil([llength $sorted] / double($leaves)))}]
  for { set leaf 0 } { $leaf < $leaves } { incr leaf } {
    set members [lrange $sorted [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    set lx 0
    set ly 0
    foreach member $members {
      incr lx [lindex $member 1]
      incr ly [lindex $member 2]
    }
    set leaf_buffer [odb::dbInst_create $block $leaf_master "port_clock_${group}_leaf_$leaf"]
    $leaf_buffer setLocation [expr {$lx / [llength $members]}] [expr {$ly / [llength $members]}]
    $leaf_buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "port_clock_${group}_leaf_net_$leaf"]
    $leaf_net setSigType CLOCK
    [$leaf_buffer findITerm A] connect $net
    [$leaf_buffer findITerm Y] connect $leaf_net
    foreach member $members {
      set clock [lindex $member 0]
      $clock disconnect
      $clock connect $leaf_net
    }
  }

  # TAP
  # As for the partitions' pins, the best of three taps is kept, early before late.
  set aim [expr {$register_mean - 40.0}]
  set best ""
  foreach attempt {1 2 3} {
    lassign [choose_tap [lrange $taps 1 end] $aim $x $y] tap tap_arrival
    clock_route $block $tap [$buffer findITerm A] "port_clock_${group}"
    set error [lindex [group_error $pins $register_mean $register_mean_slow] 0]
    set key [expr {$error > 5.0 ? 1000.0 + $error : abs($error)}]
    if { $best == "" || $key < [lindex $best 0] } {
      set best [list $key $tap $tap_arrival]
    }
    set aim [expr {$aim - $error / 1.4}]
  }
  lassign $best key tap tap_arrival
  set repeaters [clock_route $block $tap [$buffer findITerm A] "port_clock_${group}"]
  lassign [group_error $pins $register_mean $register_mean_slow] error arrival arrival_slow

  # DELAY
  set delays 0
  while { $error < -10.0 && $delays < 8 } {
    insert_clock_delay $block $delay_master [$buffer findITerm A] "port_clock_${group}" $delays
    lassign [group_error $pins $register_mean $register_mean_slow] error arrival arrival_slow
    incr delays
  }
  puts [format "Port registers %s: %d on %d leaves from %s (tap at %.1f ps, %d repeaters) and %d delay buffers, mean %.1f and %.1f ps against the registers' %.1f and %.1f ps (fast and slow, estimated)" \
    $group [llength $pins] $leaves [$tap getName] $tap_arrival $repeaters $delays $arrival $arrival_slow $register_mean $register_mean_slow]
}
