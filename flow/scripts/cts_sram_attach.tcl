set block [ord::get_db_block]

# SRAM CLOCK OFFSET
# Each SRAM is clocked ahead of the registers that drive its inputs, so that the SRAM's 50 ps input
# hold is met by clock offset instead of hold buffers. The offset is sized at the fast corner, where
# buffer delay is shortest: 65 ps there is about 110 ps at the slow corner, well inside the input setup.
set sram_offset 65.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd min

proc early_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if { $path == "NULL" } {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# TAPS ON THE FREE TRUNK
# Every net that the clock port reaches through buffers alone, never through a clock gate,
# with the early arrival at its driver.
proc clock_taps { block port } {
  set taps [list [list [$port getNet] 0.0 [[lindex [$port getBPins] 0] getBBox]]]
  set nets [list [$port getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] != "A" } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set arrival [early_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
      if { $output != "NULL" && $arrival != "" } {
        lappend taps [list $output $arrival [$inst getBBox]]
        lappend nets $output
      }
    }
  }
  return $taps
}

set port_net [[$block findBTerm clk] getNet]
set taps [clock_taps $block [$block findBTerm clk]]
puts "Free clock trunk: [llength $taps] taps"

# The registers whose outputs reach a pin through logic alone.
proc fanin_registers { iterm } {
  set found {}
  set seen {}
  set nets [list [$iterm getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if { $driver == "" || [[$driver getMaster] isBlock] } {
      continue
    }
    if { [is_register $driver] } {
      lappend found $driver
      continue
    }
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] } {
        lappend nets [$input getNet]
      }
    }
  }
  return $found
}

# The earliest clock arrival among the registers that drive an SRAM's inputs.
proc sram_earliest_register { sram } {
  set registers {}
  foreach iterm [$sram getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "clk" } {
      lappend registers {*}[fanin_registers $iterm]
    }
  }
  set earliest ""
  foreach register [lsort -unique $registers] {
    set arrival [early_arrival [get_pins -of_objects [get_cells [$register getName]] -filter "lib_pin_name == CLK"]]
    if { $arrival != "" && ($earliest == "" || $arrival < $earliest) } {
      set earliest $arrival
    }
  }
  if { $earliest == "" } {
    utl::error FLW 950 "no register drives [$sram getName]"
  }
  return $earliest
}

# SRAM CLOCK BUFFERS
# A 25 fF SRAM clock pin hung straight on a trunk net far away arrived 300 ps late, and a single
# buffer beside the pin still 80 ps after the port. Each SRAM therefore gets two BUFx12, one beside
# its clock pin and one halfway to the tap, fed from the latest tap that still brings the SRAM's
# clock ahead of the target, or else from the tap that comes nearest.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry sram_pin clock_net
  set sram [$sram_pin getInst]
  set sram_name [$sram getName]

  set earliest [sram_earliest_register $sram]
  set target [expr {$earliest - $sram_offset}]

  # The last buffer sits 2 um out from the pin edge, and detailed placement legalizes both.
  set pin_box [$sram_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [$pin_box yMin]
  set side [expr {[$sram getOrient] == "MY" ? 2000 : -2000 - [$buffer_master getWidth]}]
  set last [odb::dbInst_create $block $buffer_master "sram_clock_buffer_${index}_1"]
  $last setLocation [expr {$pin_x + $side}] $pin_y
  $last setPlacementStatus PLACED
  set first [odb::dbInst_create $block $buffer_master "sram_clock_buffer_${index}_0"]
  $first setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clock_${index}_1"]
  set middle_net [odb::dbNet_create $block "sram_clock_${index}_0"]
  foreach net [list $sram_net $middle_net] {
    $net setSigType CLOCK
  }
  [$last findITerm Y] connect $sram_net
  $sram_pin connect $sram_net
  [$first findITerm Y] connect $middle_net
  [$last findITerm A] connect $middle_net
  set buffer_input [$first findITerm A]
  set sram_sta_pin [get_pins -of_objects [get_cells $sram_name] -filter "lib_pin_name == clk"]

  # Each buffer adds about 15 ps and the wire about 0.2 ps an um at the fast corner. The three
  # latest taps whose estimate meets the target are measured, and the clock port as a last resort.
  set candidates {}
  foreach tap $taps {
    lassign $tap net arrival box
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) \
      + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2.0 / [$block getDbUnitsPerMicron]}]
    set estimate [expr {$arrival + 30.0 + 0.2 * $distance}]
    if { $estimate < $target } {
      lappend candidates [list $net $estimate $box]
    }
  }
  set candidates [lrange [lsort -real -decreasing -index 1 $candidates] 0 2]
  lappend candidates [list [lindex $taps 0 0] 0.0 [lindex $taps 0 2]]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net estimate box
    $first setLocation [expr {([$box xMin] + [$box xMax]) / 4 + $pin_x / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 4 + $pin_y / 2}]
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd min
    set measured [early_arrival $sram_sta_pin]
    set ahead [expr {$target - $measured}]
    if { $best == "" || $ahead > [lindex $best 1] } {
      set best [list $net $ahead $measured $box]
    }
    if { $ahead >= 0 } {
      break
    }
  }
  lassign $best net ahead measured box
  $first setLocation [expr {([$box xMin] + [$box xMax]) / 4 + $pin_x / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 4 + $pin_y / 2}]
  $buffer_input disconnect
  $buffer_input connect $net
  puts [format "SRAM %s clock from %s at %.1f ps, registers from %.1f ps (fast corner, estimated)" \
    $sram_name [$net getName] $measured $earliest]
  incr index
}
estimate_parasitics -placement
