set db [ord::get_db]
set block [ord::get_db_block]

# PARTITION INSERTION DELAY
# The late clock tree path of the partition's fast view, that is the latency of its latest register.
# The early path is the SRAMs', which are clocked ahead of their registers. The view's arcs count
# from the clock pin plus the latency, so the pin leads the top's registers by it. A view from the
# placed partition is timed from an ideal clock and gives no tree, so its pin is balanced with the
# registers, and the boundary is then an estimate.
set view [file join $::env(BMOD_PARTITION_VIEWS) bmod_partition_fast.lib]
set text [read [open $view]]
set insertion ""
set early ""
regexp {pin\("clk"\).*?timing_type : min_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} \
  $text -> early
regexp {pin\("clk"\).*?timing_type : max_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} \
  $text -> insertion
if { $insertion == "" || $early == "" } {
  utl::error FLW 965 "no clock tree path on clk in $view"
}
if { $early == 0.0 } {
  set insertion 0.0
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
# Early arrivals, which are the fast corner's, at the flops alone (the SRAMs are registers too).
proc register_mean { } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin min]
    if { $arrival != "" && [get_property $pin lib_pin_name] == "CLK" } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [list [expr {$total / $count}] $count]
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

lassign [register_mean] mean count
puts [format "Partition clock: top registers on clk %d, mean arrival %.1f ps, partition insertion %.1f ps from %s, fast corner" \
  $count $mean $insertion $view]

set port [$block findBTerm clk]
set taps [clock_taps $block $port]

# The tap nearest the point among those up to 20 ps ahead of the target, else the latest ahead of it,
# else the port.
proc choose_tap { taps target x y } {
  set best [lindex $taps 0]
  set best_key ""
  foreach tap $taps {
    lassign $tap net arrival box
    if { $arrival > $target } {
      continue
    }
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set key [expr {$target - $arrival <= 20.0 ? $distance : 1e12 + 1e3 * ($target - $arrival)}]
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
# the trunk so that the pin leads the top's registers by the partition's insertion delay. The tap
# is chosen again once with the measured error, since the wire to it is only known afterwards.
set buffer_master [$db findMaster BUFx24_ASAP7_75t_L]
set target [expr {$mean - $insertion}]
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

  set aim $target
  foreach attempt {1 2} {
    lassign [choose_tap $taps [expr {$aim - 15.0}] $x $y] tap tap_arrival
    if { $tap == [$port getNet] } {
      set tap [port_feeder $block $port $buffer_master]
    }
    set input [$buffer findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    sta::worst_slack_cmd min
    set arrival [clock_arrival [get_pins $name/clk] min]
    set aim [expr {$aim - ($arrival - $target)}]
  }
  puts [format "Partition %s clock on %s (tap at %.1f ps): pin at %.1f ps, target %.1f ps (fast corner, estimated)" \
    $name [$tap getName] $tap_arrival $arrival $target]
}
