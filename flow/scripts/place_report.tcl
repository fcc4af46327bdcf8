# Reports on a placed database for the run table and the CI checks.
# Each report sits between BEGIN and END lines, so that flow/scripts/ci_check.py can tell
# a clean report from one that never ran.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BMOD_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AS COMMITTED
# One mode a session, since a later SDC would only add to an earlier one. A clean read prints nothing.
set sdc $::env(BMOD_SDC_FILE)
set mode [file tail $sdc]
puts "=== BEGIN sdc $mode"
read_sdc $sdc
puts "=== END sdc $mode"
estimate_parasitics -placement

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in scan shift every
# gated register would read as unclocked. Here alone, each such gate gets a generated clock.
set gates 0
foreach cell [get_cells -hierarchical *] {
  if { ![string match ICG* [get_property $cell ref_name]] } {
    continue
  }
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if { [sta::pin_sim_logic_value $enable] == "1" } {
    set source [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set master [get_full_name [lindex [get_property $source clocks] 0]]
    create_generated_clock -name shift_gate_$gates -divide_by 1 -combinational \
      -master_clock $master -source $source \
      [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    incr gates
  }
}
puts "clock gates held open: $gates"

puts "=== BEGIN check_setup $mode"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "=== END check_setup $mode"

# The placement and the figures are reported once, in the functional mode's session.
if { !$::env(BMOD_FULL_REPORT) } {
  exit
}

# PLACEMENT
puts "=== BEGIN check_placement"
if { [catch { check_placement -verbose } message] } {
  puts "check_placement failed: $message"
} else {
  puts "check_placement clean"
}
puts "=== END check_placement"

puts "=== BEGIN macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend problems "off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if { $other != $inst } {
      set obox [$other getBBox]
      if { [$box xMax] > [$obox xMin] && [$obox xMax] > [$box xMin] \
             && [$box yMax] > [$obox yMin] && [$obox yMax] > [$box yMin] } {
        lappend problems "overlaps [$other getName]"
      }
    }
  }
  if { [llength $problems] } {
    puts "macro [$inst getName] illegal: [join $problems {, }]"
  } else {
    puts "macro [$inst getName] legal"
  }
}
puts "=== END macros"

# SUPPLIES
puts "=== BEGIN supplies"
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        incr floating
      }
    }
  }
}
puts "supply pins unconnected: $floating"
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    puts "check_power_grid $net_name failed: $message"
  } else {
    puts "check_power_grid $net_name clean"
  }
}
puts "=== END supplies"

# FIGURES
puts "=== BEGIN figures"
# Cells and their area leave out taps, utilization counts cells, taps and macros over the core.
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [string match TAPCELL* [$master getName]] } {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
# The core can be an L, so its area is taken from its polygon.
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
set twice_area 0.0
for { set i 0 } { $i < $count } { incr i } {
  set point [$points get $i]
  set next [$points get [expr {($i + 1) % $count}]]
  set twice_area [expr {$twice_area + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
}
set core_area [expr {abs($twice_area) / 2 / $dbu / $dbu}]
puts "figure cells $cells"
puts [format "figure cell_area %.1f" $cell_area]
puts [format "figure utilization %.3f" [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "figure wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "figure hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "=== END figures"

puts "=== BEGIN paths"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1
puts "=== END paths"
