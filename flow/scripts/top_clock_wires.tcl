# LONG CLOCK WIRES
# The tree builder placed some branch buffers far from the leaves they drive: one on the spine drove
# 16 leaf buffers of the stream region 80 to 110 um away, and their inputs saw up to 186 ps of slew at
# SS (the clock-tree database of the trial run before t13). Sinks more than 70 um from their driver
# are grouped by place, and each group moves to a buffer at its middle, fed over repeaters along a
# route path. Inputs that the attachments route are short by then.
# A buffer on a route goes to the nearest point on a row outside every macro, found by stepping
# 1 um at a time in the four directions. Points over a partition or in the notch are more than the
# detailed placer's reach away from any row (DPL-0036 in the trial run before t13).
proc legal_point { block x y } {
  if { ![info exists ::legal_rows] } {
    set ::legal_rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend ::legal_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::legal_macros {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend ::legal_macros [list [expr {[$box xMin] - 1500}] [expr {[$box yMin] - 1500}] \
          [expr {[$box xMax] + 1500}] [expr {[$box yMax] + 1500}]]
      }
    }
  }
  for { set step 0 } { $step <= 150 } { incr step } {
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1} {
      if { $step == 0 && ($dx != 0 || $dy != 0) } {
        continue
      }
      set px [expr {int($x + $dx * $step * 1000)}]
      set py [expr {int($y + $dy * $step * 1000)}]
      set on_row 0
      foreach box $::legal_rows {
        lassign $box x0 y0 x1 y1
        if { $px >= $x0 && $px <= $x1 - 2000 && $py >= $y0 && $py <= $y1 } {
          set on_row 1
          break
        }
      }
      if { !$on_row } {
        continue
      }
      set free 1
      foreach box $::legal_macros {
        lassign $box x0 y0 x1 y1
        if { $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 } {
          set free 0
          break
        }
      }
      if { $free } {
        return [list $px $py]
      }
    }
  }
  utl::error FLW 968 "no row within 150 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# ROUTE PATHS
# A clock route runs as an L either way round where that keeps off the macros, or else down or up
# to the middle of the spine, along it and back. Buffers stand on the path at most 80 um apart, from
# the sink back towards the driver. Straight L routes over P2 put the plan SRAMs' repeaters far off
# their path, and the wires then broke B0's 110 ps (the clock-tree database of t13).
proc segment_crosses { xa ya xb yb box } {
  lassign $box x0 y0 x1 y1
  set sx0 [expr {min($xa, $xb)}]
  set sx1 [expr {max($xa, $xb)}]
  set sy0 [expr {min($ya, $yb)}]
  set sy1 [expr {max($ya, $yb)}]
  return [expr {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1}]
}

proc route_path { block x0 y0 x1 y1 } {
  legal_point $block $x0 $y0
  set spine [expr {round(($::env(BMOD_NORTH_ROW_Y) - $::env(BMOD_SPINE_WIDTH) / 2.0) * [$block getDbUnitsPerMicron])}]
  set candidates [list \
    [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
    [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]] \
    [list [list $x0 $y0] [list $x0 $spine] [list $x1 $spine] [list $x1 $y1]]]
  foreach path $candidates {
    set clear 1
    for { set index 1 } { $index < [llength $path] } { incr index } {
      lassign [lindex $path [expr {$index - 1}]] xa ya
      lassign [lindex $path $index] xb yb
      foreach box $::legal_macros {
        if { [segment_crosses $xa $ya $xb $yb $box] } {
          set clear 0
        }
      }
    }
    if { $clear } {
      return $path
    }
  }
  return [lindex $candidates end]
}

proc path_length { path } {
  set length 0
  for { set index 1 } { $index < [llength $path] } { incr index } {
    lassign [lindex $path [expr {$index - 1}]] xa ya
    lassign [lindex $path $index] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

proc point_along { path along } {
  for { set index 1 } { $index < [llength $path] } { incr index } {
    lassign [lindex $path [expr {$index - 1}]] xa ya
    lassign [lindex $path $index] xb yb
    set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if { $along <= $step || $index == [llength $path] - 1 } {
      set fraction [expr {$step == 0 ? 0.0 : min(1.0, double($along) / $step)}]
      return [list [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
    }
    set along [expr {$along - $step}]
  }
}

# Positions along the path, the last at its end, then every 80 um back while more than 40 um from
# its start. With branch set, a first buffer also stands at the start.
proc route_positions { path branch } {
  set length [path_length $path]
  set positions {}
  for { set along $length } { $along > 40000 } { set along [expr {$along - 80000}] } {
    set positions [linsert $positions 0 [point_along $path $along]]
  }
  if { $branch } {
    set positions [linsert $positions 0 [point_along $path 0]]
  }
  return $positions
}

proc clock_wire_groups { block net limit } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getBBox]
    }
  }
  if { $driver == "" } {
    return {}
  }
  set x0 [expr {([$driver xMin] + [$driver xMax]) / 2}]
  set y0 [expr {([$driver yMin] + [$driver yMax]) / 2}]
  set groups {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { abs($x - $x0) + abs($y - $y0) <= $limit } {
      continue
    }
    set placed 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] gx gy members
      if { abs($x - $gx) + abs($y - $gy) <= 40000 } {
        lappend members $iterm
        lset groups $index [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return [list $x0 $y0 $groups]
}

proc repair_clock_wires { block limit { pattern * } } {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set repaired 0
  set added 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || ![string match $pattern [$net getName]] } {
      continue
    }
    set found [clock_wire_groups $block $net $limit]
    if { [llength $found] == 0 || [llength [lindex $found 2]] == 0 } {
      continue
    }
    lassign $found x0 y0 groups
    set group_index 0
    foreach group $groups {
      lassign $group gx gy members
      set x 0
      set y 0
      foreach iterm $members {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set x1 [expr {$x / [llength $members]}]
      set y1 [expr {$y / [llength $members]}]
      set path [route_path $block $x0 $y0 $x1 $y1]
      set length [path_length $path]
      set positions [route_positions $path 0]
      set previous $net
      set step 0
      set base "[string map {[ _ ] _ . _} [$net getName]]_wire${group_index}"
      foreach position $positions {
        set buffer [odb::dbInst_create $block $master "${base}_$step"]
        $buffer setLocation {*}[legal_point $block [lindex $position 0] [lindex $position 1]]
        $buffer setPlacementStatus PLACED
        set wire [odb::dbNet_create $block "${base}_net_$step"]
        $wire setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $wire
        set previous $wire
        incr step
        incr added
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $previous
      }
      puts [format "Clock wire %s: %d sinks %.0f um away moved behind %d buffers" [$net getName] \
        [llength $members] [expr {$length / 1000.0}] $step]
      incr group_index
      incr repaired
    }
  }
  puts "Long clock wires: $repaired groups of sinks, $added buffers added"
  return $added
}
