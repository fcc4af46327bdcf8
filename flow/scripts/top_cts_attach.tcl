set db [ord::get_db]
set block [ord::get_db_block]

# PARTITION INSERTION DELAY
# The partition's port registers, whose mean clock latency the views' session writes beside the fast
# view, are lined up with the top's registers. Aimed by the view's latest register instead, the port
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
if { $early != 0.0 } {
  set ports [file join $::env(BMOD_PARTITION_VIEWS) bmod_partition_fast.ports]
  if { ![file exists $ports] || ![regexp {port_register_latency ([\d.]+)} [read [open $ports]] -> insertion] } {
    utl::error FLW 966 "no port register latency in $ports"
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

# CLOCK ROUTES
# A clock input far from its tap is fed through a buffer beside the tap and repeaters at most 50 um
# apart along the route, so that an attachment never hangs a long wire on the tree. Hung directly, such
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
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  if { $length < 30000 } {
    $input connect $tap
    return 0
  }

  # The first buffer stands at the tap, the others every 50 um back from the sink.
  set positions [list 0]
  for { set along [expr {$length - 45000}] } { $along > 25000 } { set along [expr {$along - 50000}] } {
    set positions [linsert $positions 1 $along]
  }
  set insts {}
  set nets {}
  set previous $tap
  set step 0
  foreach along $positions {
    if { $along <= abs($dx) } {
      set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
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
puts [format "Partition clock: top registers on clk %d, mean arrival %.1f ps, partition port registers at %.1f ps, fast corner" \
  $count $mean $insertion]

set port [$block findBTerm clk]
set taps [clock_taps $block $port]

# The tap whose estimated arrival at the point is nearest the target. A route adds a buffer at the
# tap and one every 50 um beyond the first 75, about 20 ps each at the fast corner with their wire.
# The SRAMs' own clock nets are no taps, since delay buffers go in front of them later.
proc choose_tap { taps target x y } {
  set best ""
  set best_key ""
  foreach tap $taps {
    lassign $tap net arrival box
    if { [string match sram_clock_* [$net getName]] } {
      continue
    }
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set buffers [expr {$distance < 30000 ? 0 : 1 + int(max(0, $distance - 75000) / 50000 + 0.999)}]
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
  set aim [expr {$target - 10.0}]
  set best ""
  foreach attempt {1 2 3 4} {
    lassign [choose_tap $taps $aim $x $y] tap tap_arrival
    if { $tap == [$port getNet] } {
      set tap [port_feeder $block $port $buffer_master]
    }
    clock_route $block $tap [$buffer findITerm A] "${name}_clock"
    estimate_parasitics -placement
    sta::worst_slack_cmd min
    set arrival [clock_arrival [get_pins $name/clk] min]
    set error [expr {$arrival - $target}]
    puts [format "  %s attempt %d: tap %s at %.1f ps, pin at %.1f ps" $name $attempt [$tap getName] $tap_arrival $arrival]
    set key [expr {$error > 0.0 ? 1000.0 + $error : -$error}]
    if { $best == "" || $key < [lindex $best 0] } {
      set best [list $key $tap $tap_arrival]
    }
    set aim [expr {$aim - $error}]
  }
  lassign $best key tap tap_arrival
  set repeaters [clock_route $block $tap [$buffer findITerm A] "${name}_clock"]
  estimate_parasitics -placement
  sta::worst_slack_cmd min
  set arrival [clock_arrival [get_pins $name/clk] min]
  puts [format "Partition %s clock on %s (tap at %.1f ps, %d repeaters): pin at %.1f ps, target %.1f ps (fast corner, estimated)" \
    $name [$tap getName] $tap_arrival $repeaters $arrival $target]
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
