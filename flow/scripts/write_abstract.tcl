# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(BMOD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(BMOD_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC without its drivers, which write_timing_model would count into every arc.
# A routed partition has its tree, so its clock is propagated and the views carry its latency.
set ::bmod_views 1
if { $stage == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(BMOD_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(BMOD_SDC)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# The views keep the scan arcs, so that the top times its lockup latches in shift. The top's own
# modes hold scan_en and test_mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set views $::env(BMOD_ABSTRACT)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

# PORT REGISTER LATENCY
# The top aims the partition's clock pin so that the port registers, not the latest register, line
# up with the top's own. Their mean clock latency goes beside each view.
proc pin_registers { bterm } {
  set input [expr {[$bterm getIoType] == "INPUT"}]
  set found {}
  set nets [list [$bterm getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(DFF|SDF)} $master] && ($input && $pin in {D SI} || !$input && $pin in {Q QN}) } {
        lappend found [$inst getName]
      } elseif { [regexp {^(BUF|INV)} $master] && ($input && $pin == "A" || !$input && $pin == "Y") } {
        lappend nets [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
      }
    }
  }
  return $found
}

set registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} ||
       [regexp {^(clk|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]] } {
    continue
  }
  lappend registers {*}[pin_registers $bterm]
}
set clock_pins {}
foreach name [lsort -unique $registers] {
  lappend clock_pins [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
}
sta::worst_slack_cmd min
set total 0.0
set count 0
foreach pin $clock_pins {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if { $path != "NULL" } {
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 990 "no port registers found for the $corner view"
}
set latency [open $views/$::env(DESIGN_NAME)_$corner.ports w]
puts $latency [format "port_register_latency %.2f %d" [expr {$total / $count}] $count]
close $latency
puts [format "Port registers: %d, mean clock latency %.1f ps (%s)" $count [expr {$total / $count}] $corner]

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
