# One corner a session: with several loaded, write_timing_model gives every view the slow delays.
set_thread_count 2
set corner $::env(BMOD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set odb $::env(BMOD_ODB)
read_db $odb

# The sign-off extraction names its hierarchy divider, which is | where the flat names hold slashes.
set spef $::env(BMOD_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The SDC without its drivers, which write_timing_model would count into every arc. The top's SDC
# sets them unconditionally, so the command does nothing while the SDC is read.
rename ::set_driving_cell ::bmod_set_driving_cell
proc ::set_driving_cell { args } {}
set ::clock_tree_built 1
read_sdc $::env(BMOD_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The views keep the scan arcs. Scan controls held at 1 would also close every clock gate to
# OpenSTA, whose kit Liberty then passes no rising edge through it.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# CLOCKED REGISTERS
sta::worst_slack_cmd max
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if { [sta::vertex_worst_arrival_path_rf $vertex rise max] == "NULL" } {
    lappend unclocked [get_full_name $pin]
  }
}
if { [llength $unclocked] } {
  utl::error FLW 970 "[llength $unclocked] register clock pins see no rising clock at $corner, such as [lindex $unclocked 0]"
}
puts "Clocked registers: [llength [all_registers -clock_pins]] clock pins, every one with a rising clock ($corner)"

set design $::env(DESIGN_NAME)
set views $::env(BMOD_VIEWS)
set lib_file $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# Every clock port must carry its insertion delay as clock tree path arcs.
set stream [open $lib_file]
set text [read $stream]
close $stream
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set start [string first "pin(\"$port\")" $text]
  set next [string first "pin(" $text [expr {$start + 1}]]
  if { $start < 0 || [string first max_clock_tree_path [string range $text $start $next]] < 0 } {
    utl::error FLW 971 "the $corner view gives clock pin $port no max_clock_tree_path arc"
  }
}

# PORT REGISTER INSERTION DELAY
# The registers directly behind each signal port, through buffers and inverters alone, and the rise
# of their clock pins from the clock port, without derates and without the port's driver.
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
  if { [$bterm getSigType] in {POWER GROUND} || [[$bterm getNet] getSigType] in {POWER GROUND} ||
       [regexp {^(clk|hclk|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]] } {
    continue
  }
  lappend registers {*}[pin_registers $bterm]
}
unset_timing_derate
sta::worst_slack_cmd max
set latencies [dict create]
foreach name [lsort -unique $registers] {
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
  set vertex [lindex [$pin vertices] 0]
  foreach clock [get_property $pin clocks] {
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if { $late == "NULL" || $early == "NULL" } {
      utl::error FLW 972 "port register $name sees no rising clock at $corner"
    }
    dict lappend latencies [get_name $clock] \
      [list [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]]]
  }
}
if { ![dict size $latencies] } {
  utl::error FLW 973 "no port registers found for the $corner view"
}

set report [open $views/${design}_$corner.insertion w]
puts $report "# Clock insertion delay to the port registers in ps, written by flow/scripts/write_top_views.tcl from $odb"
puts $report "# corner clock registers min mean max"
dict for {clock values} $latencies {
  set early [lmap value $values { lindex $value 0 }]
  set late [lmap value $values { lindex $value 1 }]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $values])}]
  set line [format "%s %s %d %.1f %.1f %.1f" $corner $clock [llength $values] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  puts $report $line
  puts "Port register insertion: $line"
}
close $report
