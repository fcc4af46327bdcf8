source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

set results $::env(BMOD_ECO_RESULTS)
set stem $::env(BMOD_ECO_STEM)
file mkdir $results

# DATABASE AND PARASITICS
read_db $::env(BMOD_ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The sign-off SPEFs cover every net of the start database. Nets that the repair adds or splits
# are estimated from placement until the route.
set spef_corners {slow SS fast FF}
set parasitics ""
if { [info exists ::env(BMOD_ECO_SPEF)] } {
  set parasitics $::env(BMOD_ECO_SPEF)
}
if { $parasitics ne "" && [file exists $parasitics/SS.spef] && [file exists $parasitics/FF.spef] } {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $parasitics/[dict get $spef_corners $corner].spef
  }
} else {
  puts "eco: no sign-off SPEF, parasitics estimated from placement"
  estimate_parasitics -placement
}

# The modes are read into one session, each SDC over the last. Both modes create the same clocks,
# case analysis, port delays and exceptions, so each read replaces what the one before set.
proc read_mode { sdc } {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc report_mode { label mode } {
  foreach corner $::env(CORNERS) {
    foreach check {max min} {
      set path [lindex [find_timing_paths -sort_by_slack -path_delay $check -corner $corner] 0]
      set slack none
      if { [llength $path] > 0 } {
        set slack [format %.1f [get_property $path slack]]
      }
      puts "figure ${label}_${mode}_[dict get {max setup min hold} $check]_$corner $slack"
    }
  }
  puts "figure ${label}_${mode}_slew_violations [sta::max_slew_violation_count]"
  puts "figure ${label}_${mode}_cap_violations [sta::max_capacitance_violation_count]"
  puts [format "figure %s_%s_slew_slack %.1f" $label $mode [sta::max_slew_check_slack]]
  report_check_types -max_slew -max_capacitance -violators
}

set sdcs $::env(BMOD_ECO_SDCS)
set modes {}
foreach sdc $sdcs {
  lappend modes [lindex [split [file rootname [file tail $sdc]] _] end]
}

# FROZEN CELLS
# The clock network is traced from each clock source through every non-register cell, so that
# buffers, inverters and clock gates of the tree are held together with their nets.
read_mode [lindex $sdcs 0]
set clock_nets [dict create]
set clock_cells [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if { $term eq "NULL" } {
      set term [$block findITerm [get_full_name $source]]
    }
    if { $term ne "NULL" && [$term getNet] ne "NULL" } {
      lappend pending [$term getNet]
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend pending $net
  }
}
while { [llength $pending] > 0 } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if { [dict exists $clock_nets [$net getName]] } {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]] } {
      continue
    }
    dict set clock_cells [$inst getName] $inst
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        lappend pending [$pin getNet]
      }
    }
  }
}

# A dont_touch load stops buffering in front of it (ODB-1211), so registers, SRAMs and clock
# gates stay free for that. Their masters are barred from the resizer instead, and the clock
# nets are held.
set_dont_use [get_lib_cells -quiet {*/DFF* */SDF* */DHL* */DLL* */ICG*}]
set frozen_nets {}
dict for {name net} $clock_nets {
  if { ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
set kinds [dict create]
dict for {name inst} $clock_cells {
  dict incr kinds [regsub {x.*$} [[$inst getMaster] getName] ""]
}
puts "eco: [dict size $clock_nets] clock nets, [dict size $clock_cells] clock cells ($kinds)"

# START
foreach sdc $sdcs mode $modes {
  read_mode $sdc
  report_mode before $mode
}

remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK PORT FEED
# At the top the plan SRAMs' attachment took the clock port itself as its tap, and the wire to
# their first buffers, 137 um away, gave the port's net 272 ps of slew (t15). A BUFx16f beside the
# tree's own buffer at the pin takes those loads over, so that the port's net stays short. The A0
# tree is not frozen yet, and both nets are routed again with the other changed nets.
set eco_clock_nets [dict create]
if { [env_var_exists_and_non_empty BMOD_ECO_CLOCK_PORT] } {
  set port_net [[$block findBTerm $::env(BMOD_ECO_CLOCK_PORT)] getNet]
  set root ""
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      if { [[$iterm getInst] getName] == "clk_port_buffer" } {
        set root [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  if { $root ne "" && [llength $loads] > 0 } {
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_port_feed_buffer]
    $feed setLocation {*}[$root getLocation]
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block clk_port_feed]
    $feed_net setSigType CLOCK
    $port_net setDoNotTouch 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed_net
    }
    [$feed findITerm A] connect $port_net
    [$feed findITerm Y] connect $feed_net
    foreach net [list $port_net $feed_net] {
      $net setDoNotTouch 1
      dict set clock_nets [$net getName] $net
      dict set eco_clock_nets [$net getName] $net
    }
    dict set clock_cells [$feed getName] $feed
    puts "eco: [llength $loads] loads of the clock port moved behind clk_port_feed_buffer"
  }
}

# Nets that the repair changes are estimated from placement. Each repair command hands them
# to the global router again, whose estimate stopped repair_design with RSZ-0074 on a net
# whose stored guides miss a pin.
proc repair { command args } {
  est::set_parasitics_src placement
  log_cmd $command {*}$args
}

# REPAIR
# The first mode takes the setup repair, and every mode takes hold. As in the flow's own repair,
# scan_en and test_mode are left free, so that scan paths and the registers behind clock gates
# are timed in both modes. Pin swaps are left out because they move nets between pins of
# unchanged cells, whose wires would then stay behind.
set repairs $::env(BMOD_ECO_REPAIR)
set slew_margin $::env(BMOD_ECO_SLEW_MARGIN)
set first 1
foreach sdc $sdcs mode $modes {
  read_mode $sdc
  source flow/scripts/scan_controls.tcl
  if { "design" in $repairs } {
    repair repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
  }
  if { $first && "setup" in $repairs } {
    repair repair_timing -setup -setup_margin $::env(BMOD_ECO_SETUP_MARGIN) -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal -verbose
  }
  if { "hold" in $repairs } {
    repair repair_timing -hold -hold_margin $::env(BMOD_ECO_HOLD_MARGIN) -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal -verbose
  }
  set first 0
}

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked for the placer.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] } {
    lappend added $inst
  } elseif { [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName] } {
    lappend resized $inst
  }
}

# Registers, macros and clock cells are never changed: a resize there is taken back.
set kept {}
foreach inst $resized {
  set master [$inst getMaster]
  if { [dict exists $clock_cells [$inst getName]] || [$master isBlock]
       || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] } {
    set original [[ord::get_db] findMaster [lindex [dict get $start [$inst getName]] 0]]
    $inst swapMaster $original
    puts "eco: resize of [$inst getName] to [$master getName] taken back"
  } else {
    lappend kept $inst
  }
}
set resized $kept
dict for {name record} $start {
  if { [$block findInst $name] eq "NULL" && [dict exists $clock_cells $name] } {
    error "eco: clock cell $name was removed"
  }
}
set changed [concat $added $resized]
set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set removed 0
dict for {name record} $start {
  if { [$block findInst $name] eq "NULL" } {
    puts "eco: removed $name ([lindex $record 0])"
    incr removed
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation] } {
    lappend moved $inst
  }
}

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again.
set rerouted [dict create]
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [dict exists $clock_nets [$net getName]] && ![dict exists $eco_clock_nets [$net getName]] } {
      error "eco: clock net [$net getName] is connected to changed cell [$inst getName]"
    }
    dict set rerouted [$net getName] $net
  }
}

# A round that changed nothing keeps its routing as it was.
if { [dict size $rerouted] == 0 } {
  puts "eco: no cell changed, the routing is kept"
} else {
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  # A few new cells can overflow a global-route cell that was full, and the detailed router
  # settles that, so congestion does not stop the stage here.
  global_route -end_incremental -allow_congestion

  # The router can stop with DRT-1231 on a pin without access point, also on nets that were not
  # touched. Those nets lose their wires too, and the route is started again.
  set route_args [list -output_drc $results/${stem}_drc.rpt -droute_end_iter 64 -verbose 1]
  set attempts 0
  while { [catch { tee -file $results/${stem}_route.log [list detailed_route {*}$route_args] } message] } {
    incr attempts
    if { ![string match *DRT-1231* $message] || $attempts > 3 } {
      error $message
    }
    set stuck 0
    set log [open $results/${stem}_route.log]
    foreach line [split [read $log] "\n"] {
      if { ![string match *DRT-1231* $line] } {
        continue
      }
      foreach token [split [regsub -all {[^A-Za-z0-9_\[\]/.$\\]+} $line " "] " "] {
        set net NULL
        set plain [string map {\\ ""} $token]
        foreach name [list $token $plain [string trimright $token .] [string trimright $plain .]] {
          if { $net eq "NULL" } {
            set net [$block findNet $name]
          }
          if { $net eq "NULL" && [set iterm [$block findITerm $name]] ne "NULL" } {
            set net [$iterm getNet]
          }
        }
        if { $net ne "NULL" && ![dict exists $clock_nets [$net getName]] && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          dict set rerouted [$net getName] $net
          incr stuck
        }
      }
    }
    close $log
    if { $stuck == 0 } {
      error "eco: DRT-1231 named no net that could be rerouted"
    }
    puts "eco: DRT-1231, $stuck more nets lose their wires, route attempt [expr {$attempts + 1}]"
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
write_db $results/$stem.odb
write_verilog -remove_cells [find_physical_only_masters] $results/$stem.v

# The GDS is streamed from this DEF. It must be written ahead of the extraction, after which
# write_def left out most of the router's patches and via stacks.
write_def $results/6_final.def

# FIGURES
# The routed nets are extracted again, with the kit's one set of rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$stem.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$stem.spef
}
foreach sdc $sdcs mode $modes {
  read_mode $sdc
  report_mode after $mode
}
foreach inst $added {
  puts "eco: added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts "eco: resized [$inst getName] [lindex [dict get $start [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts "eco: moved [$inst getName] [[$inst getMaster] getName]"
}
puts "figure cells_added [llength $added]"
puts "figure cells_resized [llength $resized]"
puts "figure cells_moved [llength $moved]"
puts "figure cells_removed $removed"
puts "figure nets_rerouted [dict size $rerouted]"
puts "figure start_instances [dict size $start]"
