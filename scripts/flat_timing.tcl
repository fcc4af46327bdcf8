sta::set_thread_count $::env(BMOD_THREADS)
set corner $::env(BMOD_CORNER)
set mode $::env(BMOD_MODE)
set partitions {u_part0 u_part1 u_part2 u_part3}
set problems {}

# LIBRARIES
# The kit's libraries warn about output-pin timing groups on every read.
suppress_msg 1212
foreach lib $::env(BMOD_LIBS) {
  read_liberty $lib
}

# NETLISTS
# No Liberty view of bmod_partition is read, so every instance must link to the routed netlist.
read_verilog $::env(BMOD_TOP_NETLIST)
read_verilog $::env(BMOD_PARTITION_NETLIST)
link_design tandil_bmod

foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if { ![llength $cell] || ![get_property $cell is_hierarchical] } {
    lappend problems "$partition unlinked"
  } else {
    puts "figure cells_$partition [llength [get_cells $partition/*]]"
  }
}
set leaves 0
set unbound 0
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  incr leaves
  if { [get_property $cell liberty_cell] in {"" NULL} } {
    incr unbound
    puts "no library cell: [get_full_name $cell] ([get_property $cell ref_name])"
  }
}
puts "figure cells $leaves"
if { $unbound } {
  lappend problems "$unbound instances without a library cell"
}

# PARASITICS
read_spef $::env(BMOD_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(BMOD_PARTITION_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver whose net has no load, such as a clock tree's dummy load or an unused input port,
# is listed as unannotated but times nothing, so it is not counted against the limit.
proc has_load { name } {
  set object [get_pins -quiet $name]
  if { ![llength $object] } {
    set object [get_ports -quiet $name]
  }
  if { ![llength $object] } {
    return 1
  }
  return [expr {[llength [get_fanout -from $object -pin_levels 1 -flat]] > 1}]
}

set reported 0
set partial 0
set unannotated {}
set listing ""
foreach line [split $annotation "\n"] {
  if { [regexp {Found (\d+) unannotated drivers} $line -> reported] } {
    set listing unannotated
  } elseif { [regexp {Found (\d+) partially unannotated drivers} $line -> partial] } {
    set listing partial
  } elseif { $listing == "unannotated" && [string trim $line] != "" } {
    set driver [string trim $line]
    if { [has_load $driver] } {
      lappend unannotated $driver
    }
  }
}
puts "report_parasitic_annotation: $reported unannotated drivers, $partial partially unannotated"
puts "figure unannotated_with_load [llength $unannotated]"
foreach driver [lrange $unannotated 0 19] {
  puts "unannotated: $driver"
}
set annotation_limit 10
if { [llength $unannotated] + $partial > $annotation_limit } {
  lappend problems "[llength $unannotated] unannotated and $partial partially annotated nets with loads"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(BMOD_TOP_SDC)

# The SDC's port budgets refer to the register nearest the mean clock arrival over the whole
# flat netlist, partitions included, which is not the register of the top's own sessions.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  puts "port budget reference on $clock: $label"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1. In scan shift those gates
# get 0 on SE alone and no gating check, so that the clock reaches their registers through the
# gate's own arc with the tree's latency and the common path credit that a generated clock at
# the gate output would lose.
set held {}
foreach cell [get_cells -hierarchical *] {
  if { [string match ICG* [get_property $cell ref_name]] } {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if { [sta::pin_sim_logic_value $enable] == "1" } {
      lappend held $cell
    }
  }
}
if { [llength $held] } {
  set_case_analysis 0 [get_pins -of_objects $held -filter "lib_pin_name == SE"]
  set_disable_timing -from CLK -to ENA $held
}
puts "clock gates held open: [llength $held]"
set_propagated_clock [all_clocks]

source $::env(BMOD_PARTITION_EXCEPTIONS)

# SETUP AND HOLD
proc scope { name } {
  if { [regexp {^(u_part\d+)/} $name -> partition] } {
    return $partition
  }
  return top
}

# Paths from input ports and to output ports are timed by each level's own sign-off. Here the port
# budgets would count from the mean arrival of every register in the flat netlist, partitions' included,
# which is not the top's, so they are reported apart and left out of the verdict.
proc is_port { pin } {
  return [expr {![string match */* [get_full_name $pin]]}]
}

# The path objects live until the next search, so everything is read from them first.
set worst_count 20
set search_count 2000
foreach {check min_max} {setup max hold min} {
  set paths [find_timing_paths -path_delay $min_max -group_path_count $search_count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set worst ""
  set port_worst ""
  set port_failing 0
  set crossing 0
  set count 0
  set lines {}
  foreach path $paths {
    set slack [get_property $path slack]
    set start_object [get_property $path startpoint]
    set end_object [get_property $path endpoint]
    if { [is_port $start_object] || [is_port $end_object] } {
      if { $port_worst == "" } {
        set port_worst $slack
      }
      if { $slack < 0 } {
        incr port_failing
      }
      continue
    }
    if { $count == $worst_count } {
      continue
    }
    incr count
    set start [get_full_name $start_object]
    set end [get_full_name $end_object]
    if { $worst == "" } {
      set worst $slack
      set worst_end $end_object
    }
    set from [scope $start]
    set to [scope $end]
    if { $from != $to } {
      incr crossing
    }
    lappend lines [format "  %8.1f  %-8s %-8s %s -> %s" $slack $from $to $start $end]
  }
  if { $count } {
    set figures [format "wns %.1f crossing %d/%d" $worst $crossing $count]
  } else {
    set figures "no constrained path"
  }
  if { $port_worst != "" } {
    append figures [format ", port paths apart: wns %.1f, %d failing among the %d worst endpoints" \
      $port_worst $port_failing [llength $paths]]
  }
  puts "figure flat_${check} $figures"
  puts "worst $check paths between registers (slack, start scope, end scope):"
  puts [join [lrange $lines 0 4] "\n"]
  puts "$crossing of the $count worst $check paths cross a partition boundary"
  if { $count } {
    report_checks -path_delay $min_max -to $worst_end -fields {slew cap fanout} -digits 1
  }
  set status [expr {$worst != "" && $worst >= 0 && [llength $problems] == 0 ? "PASS" : "FAIL"}]
  set result($check) "CHECK flat_$check $corner $mode $status $figures"
}

# INSERTION DELAY
# The port registers of each partition are those that a pin reaches through buffers and inverters
# alone. The top's registers on the same clock that drive or receive them through any logic are
# compared with them. The arrival is taken midway between early and late, as for the port budgets.
proc is_flop { cell } {
  return [regexp {^(DFF|SDF)} [get_property $cell ref_name]]
}

proc is_repeater { cell } {
  return [regexp {^(BUF|INV)} [get_property $cell ref_name]]
}

proc clock_pin { cell } {
  return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}

proc arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if { $path == "NULL" } {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc on_core_clock { pin } {
  foreach clock [get_property $pin clocks] {
    if { [get_full_name $clock] == "clk" } {
      return 1
    }
  }
  return 0
}

# Arrivals are read from the timer, which computes them only for a slack query.
sta::worst_slack_cmd min
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set time [arrival $pin]
  if { $time != "" && [is_flop [get_cells -of_objects $pin]] } {
    dict lappend registers [expr {[scope [get_full_name $pin]] == "top" ? "top" : "partitions"}] $time
  }
}
dict for {group times} $registers {
  puts [format "figure mean_arrival_%s %.1f (%d registers)" $group [mean $times] [llength $times]]
}

set window 30.0
set insertion_worst ""
set insertion_status PASS
foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach port [get_pins -quiet $partition/* -filter "direction == input"] {
    if { [get_name $port] in {clk scan_en test_mode} } {
      continue
    }
    set nets [get_nets -quiet [get_full_name $port]]
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_property $pin lib_pin_name]
        if { [is_flop $cell] && $name == "D" } {
          lappend inputs $cell
        } elseif { [is_repeater $cell] && $name == "A" } {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
  }
  foreach port [get_pins -quiet $partition/* -filter "direction == output"] {
    set nets [get_nets -quiet [get_full_name $port]]
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if { [get_property $pin is_hierarchical] } {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if { [is_flop $cell] } {
          lappend outputs $cell
        } elseif { [is_repeater $cell] } {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
        }
      }
    }
  }

  set port_pins {}
  set top_pins {}
  foreach cell [lsort -unique $inputs] {
    set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    lappend port_pins [clock_pin $cell]
    foreach start [get_fanin -to $data -flat -startpoints_only] {
      set top_cell [get_cells -quiet -of_objects $start]
      if { [llength $top_cell] && [scope [get_full_name $top_cell]] == "top" && [is_flop $top_cell] } {
        lappend top_pins [clock_pin $top_cell]
      }
    }
  }
  foreach cell [lsort -unique $outputs] {
    lappend port_pins [clock_pin $cell]
    set launch [get_pins -of_objects $cell -filter "direction == output"]
    foreach end [get_fanout -from $launch -flat -endpoints_only] {
      set top_cell [get_cells -quiet -of_objects $end]
      if { [llength $top_cell] && [scope [get_full_name $top_cell]] == "top" && [is_flop $top_cell] } {
        lappend top_pins [clock_pin $top_cell]
      }
    }
  }

  set partition_times {}
  foreach pin $port_pins {
    set time [arrival $pin]
    if { $time != "" && [on_core_clock $pin] } {
      lappend partition_times $time
    }
  }
  set top_times {}
  foreach pin [lsort -unique $top_pins] {
    if { ![on_core_clock $pin] } {
      continue
    }
    set time [arrival $pin]
    if { $time != "" } {
      lappend top_times $time
    }
  }
  if { ![llength $partition_times] || ![llength $top_times] } {
    puts "insertion $partition: [llength $partition_times] port registers, [llength $top_times] top registers, no comparison"
    set insertion_status FAIL
    continue
  }
  set partition_mean [mean $partition_times]
  set top_mean [mean $top_times]
  set difference [expr {$partition_mean - $top_mean}]
  puts [format "insertion %s: port registers %d mean %.1f, top registers %d mean %.1f, difference %+.1f ps" \
    $partition [llength $partition_times] $partition_mean [llength $top_times] $top_mean $difference]
  if { abs($difference) > $window } {
    set insertion_status FAIL
  }
  if { $insertion_worst == "" || abs($difference) > abs([lindex $insertion_worst 1]) } {
    set insertion_worst [list $partition $difference]
  }
}
if { [llength $problems] } {
  set insertion_status FAIL
}
if { $insertion_worst == "" } {
  set insertion_figures "no partition compared"
} else {
  set insertion_figures [format "worst %s %+.1f ps, window %.0f ps" {*}$insertion_worst $window]
}
puts "figure insertion $insertion_figures"

# RESULT
foreach problem $problems {
  puts "problem: $problem"
}
set reason [expr {[llength $problems] ? " ([join $problems {, }])" : ""}]
puts "$result(setup)$reason"
puts "$result(hold)$reason"
puts "CHECK insertion $corner $mode $insertion_status $insertion_figures$reason"
