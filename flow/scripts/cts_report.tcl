# HOLD AT THE SRAM INPUTS
set sram_inputs {}
foreach sram [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] != "clk" } {
      lappend sram_inputs $pin
    }
  }
}
foreach corner {slow fast} {
  set path [find_timing_paths -path_delay min -corner $corner -to $sram_inputs]
  puts [format "figure sram_hold_%s %.1f" $corner [get_property $path slack]]
}

# HOLD BUFFER SHARE
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "figure hold_buffer_share %.4f (%.1f of %.1f um2)" [expr {$hold_area / $cell_area}] $hold_area $cell_area]
foreach corner {slow fast} {
  foreach check {max min} {
    set path [find_timing_paths -path_delay $check -corner $corner]
    puts [format "figure %s_%s %.1f" [dict get {max setup min hold} $check] $corner [get_property $path slack]]
  }
}
