# LONG CLOCK WIRES
# The tree builder placed some branch buffers far from the leaves they drive: one on the spine drove
# 16 leaf buffers of the stream region 80 to 110 um away, and their inputs saw up to 186 ps of slew at
# SS (the clock-tree database of the trial run before t13). Sinks more than 70 um from their driver
# are grouped by place, and each group moves to a buffer at its middle, fed over a repeater every
# 50 um. Inputs that the attachments route are short by then.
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
      set dx [expr {$x1 - $x0}]
      set dy [expr {$y1 - $y0}]
      set length [expr {abs($dx) + abs($dy)}]

      # Buffers stand at the group's middle and every 50 um back towards the driver.
      set positions {}
      for { set along $length } { $along > 25000 } { set along [expr {$along - 50000}] } {
        if { $along <= abs($dx) } {
          set px [expr {$x0 + ($dx < 0 ? -$along : $along)}]
          set py $y0
        } else {
          set px $x1
          set py [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        set positions [linsert $positions 0 [list $px $py]]
      }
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
