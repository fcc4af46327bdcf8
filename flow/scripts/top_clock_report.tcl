# Clock figures of the top for the run table: latency at its registers, port-register skew,
# the partitions' and SRAMs' clock pins, hold buffers and slack by corner. Early arrivals are the
# fast corner's, late ones the slow corner's.
proc clock_pin_arrival { pin min_max } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if { $path == "NULL" } {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Arrivals are read from the timer, which computes them only for a slack query.
sta::worst_slack_cmd min

# LATENCY AT THE TOP'S FLOPS
foreach clock {clk hclk} {
  foreach min_max {min max} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [clock_pin_arrival $pin $min_max]
      if { $arrival != "" && [get_property $pin lib_pin_name] == "CLK" } {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if { $clock == "clk" } {
      set register_means($min_max) $mean
    }
    puts [format "figure latency_%s_%s mean %.1f min %.1f max %.1f registers %d" $clock \
      [dict get {min fast max slow} $min_max] $mean [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
  }
}

# PORT REGISTERS
# Those of the stream, strobe and DAC, which floorplanning put in regions of those names.
set port_pins {}
foreach region [[ord::get_db_block] getRegions] {
  if { [$region getName] ni {stream strobe dac} } {
    continue
  }
  set group_pins {}
  foreach inst [$region getRegionInsts] {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if { [llength $pin] } {
      lappend group_pins $pin
    }
  }
  foreach min_max {min max} {
    set arrivals [lsort -real [lmap pin $group_pins {clock_pin_arrival $pin $min_max}]]
    puts [format "figure port_group %s %s mean %.1f min %.1f max %.1f registers %d" [$region getName] \
      [dict get {min fast max slow} $min_max] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
  }
  lappend port_pins {*}$group_pins
}
foreach min_max {min max} {
  set arrivals {}
  foreach pin $port_pins {
    set arrival [clock_pin_arrival $pin $min_max]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  # Measured from the mean arrival of all the top's flops, which the port budgets count from.
  set arrivals [lsort -real $arrivals]
  set mean $register_means($min_max)
  set spread [expr {max($mean - [lindex $arrivals 0], [lindex $arrivals end] - $mean)}]
  puts [format "figure port_skew_%s %.1f (registers' mean %.1f, %.1f to %.1f, %d port registers)" \
    [dict get {min fast max slow} $min_max] $spread $mean [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

# MACRO CLOCK PINS
foreach cell [get_cells * -filter "ref_name =~ fakeram* || ref_name == bmod_partition"] {
  set pin [get_pins [get_full_name $cell]/clk]
  puts [format "figure clock_pin %s fast %.1f slow %.1f" [get_full_name $cell] \
    [clock_pin_arrival $pin min] [clock_pin_arrival $pin max]]
}

# HOLD BUFFER SHARE
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "figure hold_buffer_share %.4f (%.1f of %.1f um2)" [expr {$hold_area / $cell_area}] $hold_area $cell_area]

# SLACK BY CORNER
foreach corner {slow fast} {
  puts [format "figure setup_%s %.1f" $corner [sta::worst_slack -corner $corner -max]]
  puts [format "figure hold_%s %.1f" $corner [sta::worst_slack -corner $corner -min]]
  puts [format "figure tns_%s %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
}
