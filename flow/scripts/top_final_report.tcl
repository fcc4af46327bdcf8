# Figures of the routed top for the run table, one mode a session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The extracted SPEF is read for each corner, since one read serves the first corner alone.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set sdc $::env(BMOD_SDC_FILE)
set mode [file rootname [file tail $sdc]]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1. A generated clock on the gate's
# output gets no latency ahead of the gate once the tree is propagated (a gated flop read 97 ps
# instead of about 280 ps), so in scan shift each such gate's SE is held at 0 here instead. The gate
# is then open through its enable, and its enable check is left out.
suppress_message STA 1521
foreach cell [get_cells -hierarchical *] {
  if { [string match ICG* [get_property $cell ref_name]] } {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if { [sta::pin_sim_logic_value $enable] == "1" } {
      set_case_analysis 0 $enable
      set_case_analysis 1 [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    }
  }
}

puts "mode $mode"
source flow/scripts/top_clock_report.tcl

# CELLS
# Taps, fill and decap are left out of the cells and their area, utilization counts cells, taps and macros
# over the L-shaped core.
if { !$::env(BMOD_FULL_REPORT) } {
  exit
}
set cells 0
set slvt 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if { [$master isBlock] || [string match TAPCELL* $name] } {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif { ![regexp {^(FILLER|DECAP)} $name] } {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if { [string match *_SL $name] } {
      incr slvt
    }
  }
}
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
puts [format "figure utilization %.3f" [expr {($cell_area + $fixed_area) / $core_area}]]
puts [format "figure slvt_share %.4f" [expr {double($slvt) / $cells}]]
