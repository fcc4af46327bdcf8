set db [ord::get_db]
set block [ord::get_db_block]

# PARTITION INSERTION DELAY
# The partition's port registers, whose mean clock latency the views' sessions write beside each
# view, are lined up with the top's registers at the fast and the slow corner. Aimed by the view's latest register instead, the port
# registers stood 32 to 70 ps ahead of the top's (t12, flat timing). The view's early clock tree
# path is the SRAMs'. A view from the placed partition is timed from an ideal clock and gives no
# tree, so its pin is balanced with the registers, and the boundary is then an estimate.
set view [file join $::env(BMOD_PARTITION_VIEWS) bmod_partition_fast.lib]
set text [read [open $view]]
set early ""
regexp {pin\("clk"\).*?timing_type : min_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} \
  $text -> early
if { $early == "" } {
  utl::error FLW 965 "no clock tree path on clk in $view"
}
set insertion 0.0
set insertion_slow 0.0
if { $early != 0.0 } {
  foreach {corner variable} {fast insertion slow insertion_slow} {
    set ports [file join $::env(BMOD_PARTITION_VIEWS) bmod_partition_$corner.ports]
    if { ![file exists $ports] || ![regexp {port_register_latency ([\d.]+)} [read [open $ports]] -> $variable] } {
      utl::error FLW 966 "no port register latency in $ports"
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Arrivals are read from the timer, which computes them only for a slack query.
sta::worst_slack_cmd min

proc clock_arrival { pin min_max } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if { $path == "NULL" } {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# MEAN ARRIVAL AT THE TOP'S REGISTERS
# At the flops alone (the SRAMs are registers too): early arrivals are the fast corner's, late ones
# the slow corner's.
proc register_mean { { min_max min } } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin $min_max]
    if { $arrival != "" && [get_property $pin lib_pin_name] == "CLK" } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [list [expr {$total / $count}] $count]
}

# A clock pin's error against its targets, the mean of the fast corner's early and the slow corner's
# late error. A route's stages scale by about 1.8 from fast to slow, the tree's registers by 1.9 and
# the partition's own latency by 1.6, so one aim can't meet both corners, and the error is shared.
proc clock_error { pin target_fast target_slow } {
  set fast [clock_arrival $pin min]
  set slow [clock_arrival $pin max]
  return [list [expr {(($fast - $target_fast) + ($slow - $target_slow)) / 2.0}] $fast $slow]
}

# A delay buffer goes in front of a clock input, beside its cell, and the timer is updated.
proc insert_clock_delay { block master input name index } {
  set source [$input getNet]
  set delay [odb::dbInst_create $block $master "${name}_delay_$index"]
  $delay setLocation {*}[[$input getInst] getLocation]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_delay_net_$index"]
  $net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  $input connect $net
  estimate_parasitics -placement
  sta::worst_slack_cmd min
}

# CLOCK ROUTES
# A clock input far from its tap is fed through a buffer beside the tap and repeaters along a route
# path (flow/scripts/top_clock_wires.tcl), so that an attachment never hangs a long wire on the tree. Hung directly, such
# wires gave 289.5 ps of slew at the partitions' clock buffers and at the leaves on the same nets (t12).
set ::clock_routes [dict create]
proc clock_route { block tap input name } {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  if { [dict exists $::clock_routes $name] } {
    lassign [dict get $::clock_routes $name] insts nets
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    dict unset ::clock_routes $name
  }
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }

  set driver ""
  foreach iterm [$tap getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getBBox]
    }
  }
  if { $driver == "" } {
    set driver [[lindex [[lindex [$tap getBTerms] 0] getBPins] 0] getBBox]
  }
  set x0 [expr {([$driver xMin] + [$driver xMax]) / 2}]
  set y0 [expr {([$driver yMin] + [$driver yMax]) / 2}]
  set sink [$input getBBox]
  set x1 [expr {([$sink xMin] + [$sink xMax]) / 2}]
  set y1 [expr {([$sink yMin] + [$sink yMax]) / 2}]
  if { abs($x1 - $x0) + abs($y1 - $y0) < 30000 } {
    $input connect $tap
    return 0
  }

  set insts {}
  set nets {}
  set previous $tap
  set step 0
  foreach position [route_positions [route_path $block $x0 $y0 $x1 $y1] 1] {
    lassign $position x y
    set buffer [odb::dbInst_create $block $master "${name}_route_$step"]
    $buffer setLocation {*}[legal_point $block $x $y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_route_net_$step"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    lappend insts $buffer
    lappend nets $net
    set previous $net
    incr step
  }
  $input connect $previous
  dict set ::clock_routes $name [list $insts $nets]
  return [llength $insts]
}

lassign [register_mean] mean count
set mean_slow [lindex [register_mean max] 0]
puts [format "Partition clock: top registers on clk %d, mean arrival %.1f ps fast, %.1f ps slow, partition port registers at %.1f and %.1f ps" \
  $count $mean $mean_slow $insertion $insertion_slow]

set port [$block findBTerm clk]
set taps [clock_taps $block $port]

# The tap whose estimated arrival at the point is nearest the target. A route adds a buffer at the
# tap and one every 80 um beyond the first 40, about 20 ps each at the fast corner with their wire.
# The SRAMs', partitions' and port groups' own clock nets and routes are no taps: delay buffers go
# in front of them later, and in t13 the strobe registers took a lockup latches' net.
proc choose_tap { taps target x y } {
  set best ""
  set best_key ""
  foreach tap $taps {
    lassign $tap net arrival box
    set net_name [$net getName]
    if { [string match sram_clock_* $net_name] || [string match u_part* $net_name] ||
         [string match port_clock_* $net_name] || [string match *_route_net_* $net_name] } {
      continue
    }
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set buffers [expr {$distance < 30000 ? 0 : 1 + int(max(0, $distance - 40000) / 80000 + 0.999)}]
    set estimate [expr {$arrival + 20.0 * $buffers}]
    set key [expr {abs($estimate - $target) + $distance / 1e6}]
    if { $best_key == "" || $key < $best_key } {
      set best $tap
      set best_key $key
    }
  }
  return $best
}

# A pin that the trunk can't reach early enough is fed from a buffer at the clock port. Hung on the
# port's own net, the long wire to it broke the slew limit there (1,131 ps at SS on the clock-tree
# database of t07).
proc port_feeder { block port master } {
  set net [$block findNet clk_port_feeder]
  if { $net != "NULL" } {
    return $net
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set feeder [odb::dbInst_create $block $master clk_port_feeder_buffer]
  $feeder setLocation [$box xMin] [expr {[$box yMin] - 3000}]
  $feeder setPlacementStatus PLACED
  [$feeder findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block clk_port_feeder]
  $net setSigType CLOCK
  [$feeder findITerm Y] connect $net
  return $net
}

# PARTITION CLOCK PINS
# Each partition's pin gets a buffer of its own just outside the partition, in the spine, fed from
# the trunk so that the pin leads the top's registers by the port registers' latency.
set buffer_master [$db findMaster BUFx24_ASAP7_75t_L]
set target [expr {$mean - $insertion}]
set target_slow [expr {$mean_slow - $insertion_slow}]
foreach entry $::partition_clock_pins {
  set pin [lindex $entry 0]
  set partition [$pin getInst]
  set name [$partition getName]
  set pin_box [$pin getBBox]
  set part_box [$partition getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if { [$pin_box yMin] - [$part_box yMin] < [$part_box yMax] - [$pin_box yMax] } {
    set y [expr {[$part_box yMin] - 2000}]
  } else {
    set y [expr {[$part_box yMax] + 1000}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Up to four taps are tried, and the best is kept. A pin that comes early is mended by delay
  # buffers after the repair, one that comes late is not, so early is preferred.
  set aim [expr {$target + 10.0}]
  set best ""
  foreach attempt {1 2 3 4} {
    lassign [choose_tap $taps $aim $x $y] tap tap_arrival
    if { $tap == [$port getNet] } {
      set tap [port_feeder $block $port $buffer_master]
    }
    clock_route $block $tap [$buffer findITerm A] "${name}_clock"
    estimate_parasitics -placement
    sta::worst_slack_cmd min
    lassign [clock_error [get_pins $name/clk] $target $target_slow] error arrival arrival_slow
    puts [format "  %s attempt %d: tap %s at %.1f ps, pin at %.1f and %.1f ps" $name $attempt [$tap getName] \
      $tap_arrival $arrival $arrival_slow]
    set key [expr {$error > 0.0 ? 1000.0 + $error : -$error}]
    if { $best == "" || $key < [lindex $best 0] } {
      set best [list $key $tap $tap_arrival]
    }
    set aim [expr {$aim - $error / 1.4}]
  }
  lassign $best key tap tap_arrival
  set repeaters [clock_route $block $tap [$buffer findITerm A] "${name}_clock"]
  estimate_parasitics -placement
  sta::worst_slack_cmd min
  lassign [clock_error [get_pins $name/clk] $target $target_slow] error arrival arrival_slow
  puts [format "Partition %s clock on %s (tap at %.1f ps, %d repeaters): pin at %.1f and %.1f ps, targets %.1f and %.1f ps (fast and slow, estimated)" \
    $name [$tap getName] $tap_arrival $repeaters $arrival $arrival_slow $target $target_slow]
}

# LOCKUP LATCHES
# Each partition's lockup latches take its clock pin's net through a buffer of their own, so that
# they close long before the partition's chain ends launch. On the top's tree they closed after
# them, and shift hold missed by 34.4 ps at FF (t12, flat timing).
set latch_master [$db findMaster BUFx4_ASAP7_75t_L]
foreach entry $::lockup_clock_pins {
  lassign $entry partition pins
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set buffer [odb::dbInst_create $block $latch_master "${partition}_lockup_clock_buffer"]
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${partition}_lockup_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set repeaters [clock_route $block [$block findNet "${partition}_clock"] [$buffer findITerm A] "${partition}_lockup_clock"]
  puts [format "Lockup latches after %s: %d on its clock pin's net through %d repeaters" $partition [llength $pins] $repeaters]
}
estimate_parasitics -placement
sta::worst_slack_cmd min
