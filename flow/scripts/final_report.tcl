# Figures of the routed partition for the run table, in the functional mode. Scan shift is left to
# sign-off, which times the registers behind clock gates held open.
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
set mode [lindex [split [file rootname [file tail $sdc]] _] end]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc worst_slack { args } {
  set path [lindex [find_timing_paths -sort_by_slack {*}$args] 0]
  if { [llength $path] == 0 } {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}

# TIMING BY CORNER
foreach corner $::env(CORNERS) {
  foreach check {max min} {
    set name [dict get {max setup min hold} $check]
    puts "figure ${mode}_${name}_$corner [worst_slack -path_delay $check -corner $corner]"
  }
  puts [format "figure %s_tns_%s %.1f" $mode $corner [sta::total_negative_slack -corner $corner -max]]
}

# HOLD AT THE SRAM INPUTS
set sram_inputs {}
foreach sram [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] != "clk" } {
      lappend sram_inputs $pin
    }
  }
}
foreach corner $::env(CORNERS) {
  puts "figure ${mode}_sram_hold_$corner [worst_slack -path_delay min -corner $corner -to $sram_inputs]"
}
report_clock_skew

# CELLS
# Taps, fill and decap are left out of the cells and their area, utilization counts cells, taps and macros.
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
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
    if { [string match hold* [$inst getName]] } {
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts "figure cells $cells"
puts [format "figure cell_area %.1f" $cell_area]
puts [format "figure utilization %.3f" [expr {($cell_area + $fixed_area) / $core_area}]]
puts [format "figure slvt_share %.4f" [expr {double($slvt) / $cells}]]
puts [format "figure hold_buffer_share %.4f" [expr {$hold_area / $cell_area}]]
