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
# are estimated from placement until the route. A later round reads the one SPEF that the round
# before it extracted, for every corner, as that round's own figures do.
set spef_corners {slow SS typical TT fast FF}
set parasitics ""
if { [info exists ::env(BMOD_ECO_SPEF)] } {
  set parasitics $::env(BMOD_ECO_SPEF)
}
if { [string match *.spef $parasitics] } {
  if { ![file exists $parasitics] } {
    error "eco: no SPEF $parasitics"
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $parasitics
  }
} elseif { $parasitics ne "" && [file exists $parasitics/SS.spef] && [file exists $parasitics/FF.spef] } {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $parasitics/[dict get $spef_corners $corner].spef
  }
} else {
  puts "eco: no sign-off SPEF, parasitics estimated from placement"
  estimate_parasitics -placement
}

# The modes are read into one session, each SDC over the last. Both modes create the same clocks,
# case analysis, port delays and exceptions, so each read replaces what the one before set.
# Gates held open by the mode are opened in OpenSTA too (eco/clock_gates.tcl) where
# BMOD_ECO_OPEN_GATES is 1. The A0 closure round leaves it unset, so that A0 is rebuilt as it was
# signed off. The budgets' reference register is chosen as the SDC is read, so the SDC is read
# again once the gates are open.
source eco/clock_gates.tcl
set ::open_gates [env_var_equals BMOD_ECO_OPEN_GATES 1]

proc read_mode { sdc { free_scan 0 } } {
  close_held_gates
  for { set pass 0 } { $pass < 2 } { incr pass } {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if { $free_scan } {
      source flow/scripts/scan_controls.tcl
    }
    if { $pass > 0 || !$::open_gates || [open_held_gates] == 0 } {
      break
    }
    puts "eco: [llength $::held_gate_pins] held clock gate pins opened in [file tail $sdc]"
  }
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

# EXTRACTED SLEW
# repair_design judges slew on placement estimates, and those fell short of the routed wire on a
# few nets: in p12's B0 round it counted no violation where the extraction gave the cfg_rdata
# port buffers (BUFx2, 40 um from their pins) 118.5 ps and a 65 um branch behind a BUFx12f
# 116.5 ps, against 110. So the pins over the limit less the margin are listed from the
# extraction before the repair, and each whose net the repair left as it was is mended after it.
# The extraction is what the sign-off run reads, so its margin (percent) is smaller than the
# estimate's. The A0 closure round leaves it unset: there a BUFx4 halfway along the sequencer's
# loop cost 45 ps of setup, against t15's +1.9 ps without the mend.
set slew_margin $::env(BMOD_ECO_SLEW_MARGIN)
set extracted_margin ""
if { [env_var_exists_and_non_empty BMOD_ECO_EXTRACTED_SLEW_MARGIN] } {
  set extracted_margin $::env(BMOD_ECO_EXTRACTED_SLEW_MARGIN)
  set mend_min_slack $::env(BMOD_ECO_MEND_MIN_SLACK)
}

# The database escapes the brackets of an instance's name, which the timing reports print plain.
proc escaped { name } {
  set slash [string last / $name]
  if { $slash < 0 } {
    return $name
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  if { [string first \\ $inst] < 0 } {
    set inst [string map {[ \\[ ] \\]} $inst]
  }
  return $inst[string range $name $slash end]
}

proc find_iterm_or_bterm { name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    set term [$block findITerm $candidate]
    if { $term ne "NULL" } {
      return $term
    }
  }
  return [$block findBTerm $name]
}

# A pin or port by its exact name, which may hold brackets and escapes that a pattern would read.
proc sta_pin { name } {
  set pin NULL
  foreach candidate [list $name [string map {\\ ""} $name] [escaped $name]] {
    if { $pin eq "NULL" || $pin eq "" } {
      set pin [sta::find_pin $candidate]
    }
  }
  if { $pin eq "NULL" || $pin eq "" } {
    error "eco: no pin or port $name"
  }
  return $pin
}

# Pin name -> {net, driver pin, driver's master, the net's pin count, driver's slew, pin location,
# slew, target, setup slack} for every pin over the target.
proc extracted_slew_pins { margin } {
  set block [ord::get_db_block]
  set limit [sta::max_slew_check_limit]
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew] } {
      continue
    }
    set term [find_iterm_or_bterm $name]
    if { $term eq "NULL" } {
      error "eco: slew report names $name, which is neither a pin nor a port"
    }
    set net [$term getNet]
    if { [string first / $name] >= 0 } {
      set location [lrange [$term getAvgXY] 1 2]
    } else {
      set location [lrange [$term getFirstPinLocation] 1 2]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      puts "eco: $name ($slew ps) is driven by a port, not mended"
      continue
    }
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set driver_slew [get_property [sta_pin $driver_name] slew_max]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set slack [get_property [sta_pin $name] slack_max]
    dict set pins $name [list [$net getName] $driver_name [[[$driver getInst] getMaster] getName] $terms \
      $driver_slew $location $slew $target $slack]
  }
  puts "eco: [dict size $pins] pins over [format %.1f $target] ps on the extracted parasitics"
  return $pins
}

# A driver whose own slew is above 80% of the target is upsized in its family, to at least twice
# its drive where the library has it; else a buffer halfway between driver and pin takes the pin,
# where the pin's setup slack can carry it.
proc upsized_master { master } {
  if { ![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_.+)$} $master -> family whole fraction fast vt] } {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  set best ""
  set best_drive 0
  set largest ""
  set largest_drive $drive
  foreach cell [get_lib_cells -quiet */${family}x*_$vt] {
    set name [get_name $cell]
    if { ![regexp "^${family}x(\[0-9\]+)(p\[0-9\]+)?(f?)_$vt\$" $name -> w f] } {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { $barred } {
      continue
    }
    set d [expr {$w + ($f eq "" ? 0 : "0.[string range $f 1 end]")}]
    if { $d >= 2 * $drive && ($best eq "" || $d < $best_drive) } {
      set best $name
      set best_drive $d
    }
    if { $d > $largest_drive } {
      set largest $name
      set largest_drive $d
    }
  }
  if { $best ne "" } {
    return $best
  }
  return $largest
}

proc mend_extracted_slew { pins clock_nets clock_cells min_slack } {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets [dict create]
  dict for {name record} $pins {
    dict lappend nets [lindex $record 0] $name
  }
  set mended 0
  dict for {net_name names} $nets {
    lassign [dict get $pins [lindex $names 0]] net_name driver_name driver_master terms driver_slew
    set net [$block findNet $net_name]
    set driver [$block findITerm $driver_name]
    if { $net eq "NULL" || $driver eq "NULL" || [$driver getNet] ne $net
         || [[[$driver getInst] getMaster] getName] ne $driver_master
         || [llength [$net getITerms]] + [llength [$net getBTerms]] != $terms } {
      puts "eco: $net_name: changed by the repair"
      continue
    }
    set inst [$driver getInst]
    if { [dict exists $clock_nets $net_name] || [dict exists $clock_cells [$inst getName]] } {
      puts "eco: $net_name ($names) is on the clock tree, which is frozen; not mended"
      continue
    }

    # Registers and macros keep their masters, so only a buffer can serve behind them.
    set target [lindex [dict get $pins [lindex $names 0]] 7]
    set fixed [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $driver_master]}]
    if { !$fixed && $driver_slew > 0.8 * $target } {
      set bigger [upsized_master $driver_master]
      if { $bigger ne "" } {
        replace_cell [sta::find_instance [$inst getName]] $bigger
        puts "eco: $net_name (driver [format %.1f $driver_slew] ps): [$inst getName] $driver_master -> $bigger"
        incr mended
        continue
      }
    }
    lassign [$inst getLocation] dx dy
    foreach name $names {
      lassign [dict get $pins $name] - - - - - location slew - slack
      if { $name eq $driver_name || [escaped $name] eq $driver_name } {
        continue
      }
      if { $slack < $min_slack } {
        puts "eco: $name ([format %.1f $slew] ps) has [format %.1f $slack] ps of setup slack, too little for a buffer; not mended"
        continue
      }
      lassign $location px py
      set x [expr {($dx + $px) / 2.0 / $micron}]
      set y [expr {($dy + $py) / 2.0 / $micron}]
      insert_buffer -load_pins [sta_pin $name] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name eco_slew
      puts "eco: $name ([format %.1f $slew] ps, driver [format %.1f $driver_slew] ps): BUFx4 at ([format %.1f $x], [format %.1f $y])"
      incr mended
    }
  }
  puts "figure extracted_slew_mended $mended"
}

# START
# Each mode's pins over the slew limit less the margin are taken from the extracted parasitics
# here, before any repair replaces them by estimates (EXTRACTED SLEW below).
set extracted_slew [dict create]
foreach sdc $sdcs mode $modes {
  read_mode $sdc
  report_mode before $mode
  if { $extracted_margin ne "" } {
    set extracted_slew [dict merge $extracted_slew [extracted_slew_pins $extracted_margin]]
  }
}
puts "eco: [dict size $extracted_slew] pins over the slew target on the extracted parasitics"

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
set first 1
foreach sdc $sdcs mode $modes {
  read_mode $sdc 1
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

# The repair worked on estimates; the pins that the extraction put over the target, on nets that
# it left as they were, are mended now.
if { $extracted_margin ne "" } {
  mend_extracted_slew $extracted_slew $clock_nets $clock_cells $mend_min_slack
}

# SETUP FLOORS
# A B0 configuration holds each mode and corner to the setup slack of the A0 sign-off run (its
# goals setup_slack_MODE_CORNER_ns). While the worst slack at a corner lies under its floor plus
# the margin, the data cells of the worst path at that corner take the next faster threshold
# voltage (RVT to LVT, LVT to SLVT), path by path. A threshold swap keeps the cell's footprint and
# pins, so its wires stay (REROUTE below), and the gain holds on the routed design. A path whose
# swap takes hold below the start of this step or the hold margin is swapped back, and the step
# ends there. The modes are timed as the sign-off run times them, with their case analysis.
proc setup_floors { config } {
  set floors [dict create]
  set figure ""
  set file [open $config]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^figure = "setup_slack_([a-z]+)_(SS|TT|FF)_ns"} $line -> mode corner] } {
      set figure [list $mode $corner]
    } elseif { $figure ne "" && [regexp {^min = ([-0-9.eE]+)\s*$} $line -> value] } {
      dict set floors {*}$figure [expr {$value * 1000.0}]
      set figure ""
    } elseif { $figure ne "" && [regexp {^\[} $line] } {
      error "eco: $config: the goal on setup_slack_[join $figure _]_ns has no min"
    }
  }
  close $file
  if { [dict size $floors] == 0 } {
    error "eco: $config has no setup_slack goal"
  }
  return $floors
}

proc faster_master { master } {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [string match *$from $master] } {
      set name [string range $master 0 end-[string length $from]]$to
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          return ""
        }
      }
      return [[ord::get_db] findMaster $name]
    }
  }
  return ""
}

proc worst_slack { check corner } {
  set path [lindex [find_timing_paths -sort_by_slack -path_delay $check -corner $corner] 0]
  if { [llength $path] == 0 } {
    return 1e9
  }
  return [get_property $path slack]
}

proc worst_hold {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [worst_slack min $corner])}]
  }
  return $worst
}

# The sign-off run times one corner per session, and the SDCs' at_mean_arrival takes there the
# register nearest the mean clock arrival as the reference of every port budget: one register per
# clock and corner, the same in both modes. This session holds every corner and each mode's case
# analysis, and its choice differed: the port paths came out up to 9 ps apart from the sign-off
# run's (t19: shift at FF 457.4 ps here against the A0 run's 466.2 ps, whose worst path is rst_n's
# budget to the status synchronizer). So where BMOD_ECO_FLOOR_REFERENCES names the A0 run's timing
# folder, each corner's floor is judged on a copy of the mode's SDC whose budgets name the
# reference registers of that run's SDC for the mode and corner (the clock tree is frozen, so the
# B0 run's choice is expected to be the same).
proc floor_references { mode label } {
  set references [dict create]
  if { ![env_var_exists_and_non_empty BMOD_ECO_FLOOR_REFERENCES] } {
    return $references
  }
  set path $::env(BMOD_ECO_FLOOR_REFERENCES)/$mode/$label/effective.sdc
  if { ![file exists $path] } {
    error "eco: no $path, whose reference registers the $mode floor at $label needs"
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin] } {
      if { [dict exists $references $clock] && [dict get $references $clock] ne $pin } {
        error "eco: $path names two reference registers for $clock"
      }
      dict set references $clock $pin
    }
  }
  close $file
  if { [dict size $references] == 0 } {
    error "eco: $path names no reference register"
  }
  return $references
}

proc corner_mean_arrival { clock } {
  if { ![dict exists $::floor_references $clock] } {
    error "eco: the A0 run's SDC names no reference register for $clock"
  }
  set pin [dict get $::floor_references $clock]
  puts "eco: $clock's port budgets from $pin"
  return [list -clock $clock -reference_pin [sta_pin $pin]]
}

# A B0 SDC sources its A0 SDC beside it, so that one is copied too.
proc corner_sdc { sdc corner } {
  set file [open $sdc]
  set text [read $file]
  close $file
  set count [regsub -all {\[at_mean_arrival ([A-Za-z_0-9]+)\]} $text {[corner_mean_arrival \1]} text]
  set pattern {source \[file join \[file dirname \[info script\]\] ([A-Za-z_0-9.]+)\]}
  while { [regexp $pattern $text whole name] } {
    set inner [corner_sdc [file join [file dirname $sdc] $name] $corner]
    set text [string map [list $whole "source [list $inner]"] $text]
    incr count
  }
  if { $count == 0 } {
    return $sdc
  }
  set copy $::env(BMOD_ECO_RESULTS)/[file rootname [file tail $sdc]]_$corner.sdc
  set file [open $copy w]
  puts $file "# Written by eco/eco_repair.tcl from $sdc, with the reference registers of the $corner corner."
  puts -nonewline $file $text
  close $file
  return $copy
}

# The data cells of a path (neither registers, macros, clock cells nor dont_touch) take the next
# faster threshold. Returns {instance, former master} for each swap.
proc swap_path_faster { path clock_cells } {
  set changes {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if { [string first / $name] < 0 } {
      continue
    }
    set iterm [find_iterm_or_bterm $name]
    if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]] } {
      continue
    }
    set faster [faster_master [$master getName]]
    if { $faster eq "" || $faster eq "NULL" } {
      continue
    }
    $inst swapMaster $faster
    lappend changes [list $inst $master]
  }
  return $changes
}

proc raise_setup_floors { floors sdcs modes clock_cells margin hold_margin max_paths } {
  set block [ord::get_db_block]
  set corner_names {slow SS typical TT fast FF}
  set swapped [dict create]
  dict for {mode by_corner} $floors {
    dict for {label floor} $by_corner {
      if { [lsearch -exact $::env(CORNERS) [dict get {SS slow TT typical FF fast} $label]] < 0 } {
        puts "eco: the $label corner is not loaded, so the $mode floor there is not raised here"
      }
    }
  }
  set by_corner [env_var_exists_and_non_empty BMOD_ECO_FLOOR_REFERENCES]
  foreach sdc $sdcs mode $modes {
    if { !$by_corner } {
      read_mode $sdc
    }
    foreach corner $::env(CORNERS) {
      set label [dict get $corner_names $corner]
      if { ![dict exists $floors $mode $label] } {
        continue
      }
      if { $by_corner } {
        set ::floor_references [floor_references $mode $label]
        read_mode [corner_sdc $sdc $corner]
      }
      set goal [expr {[dict get $floors $mode $label] + $margin}]
      set hold_floor [expr {min([worst_hold], $hold_margin)}]
      for { set n 0 } { $n < $max_paths } { incr n } {
        set path [lindex [find_timing_paths -sort_by_slack -path_delay max -corner $corner] 0]
        set slack [get_property $path slack]
        if { $slack >= $goal } {
          break
        }
        set changes [swap_path_faster $path $clock_cells]
        set after [worst_slack max $corner]
        set hold [worst_hold]
        if { [llength $changes] == 0 || $hold < $hold_floor } {
          foreach change [lreverse $changes] {
            lassign $change inst master
            $inst swapMaster $master
          }
          puts "eco: $mode $label: [format %.1f $slack] ps, under [format %.1f $goal]; the worst path\
            has [llength $changes] cells to swap[expr {[llength $changes] ? ", which would leave hold at [format %.1f $hold] ps" : ""}]; the step ends"
          break
        }
        foreach change $changes {
          dict set swapped [[lindex $change 0] getName] 1
        }
        puts "eco: $mode $label: worst path [format %.1f $slack] ps, [llength $changes] cells one threshold\
          faster, worst now [format %.1f $after] ps (goal [format %.1f $goal], hold [format %.1f $hold] ps)"
      }
      puts [format "figure floor_%s_%s %.1f" $mode $label [worst_slack max $corner]]
    }
  }
  puts "figure floor_swapped [dict size $swapped]"
  return $swapped
}

set floor_swapped [dict create]
if { [env_var_exists_and_non_empty BMOD_ECO_SETUP_FLOORS] } {
  set floor_swapped [raise_setup_floors [setup_floors $::env(BMOD_ECO_SETUP_FLOORS)] $sdcs $modes \
    $clock_cells $::env(BMOD_ECO_FLOOR_MARGIN) $::env(BMOD_ECO_HOLD_MARGIN) 100]
}

# SCAN OUTPUTS
# A partition's views keep its scan arcs without a condition (flow/scripts/write_abstract.tcl), so
# the top's functional modes time the clock-to-scan_out arcs, although each scan_out is its chain's
# tail ANDed with test_mode and so constant there. No top-level data cell lies between such an arc
# and the top's lockup latch, so the top's own ECO can't win back what the partition's B0 adds to
# it: in t23 the partition's B0 clock, 0.22 ps later than A0's, left the top's func setup at TT and
# FF 0.37 ps under A0's, on the path from u_part0's scan_out[0]. Where BMOD_ECO_FAST_SCAN_OUTPUTS
# is 1, the data cells of the worst path to each scan output, timed in the mode whose SDC is named
# last (shift), take the next faster threshold, which shortens the views' arcs by more than that.
# A swap that takes hold below the start of this step or the hold margin is taken back.
proc path_arrival { path } {
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc fast_scan_outputs { sdc clock_cells hold_margin } {
  read_mode $sdc
  set hold_floor [expr {min([worst_hold], $hold_margin)}]
  set swapped [dict create]
  set ports [get_ports -quiet scan_out*]
  if { [llength $ports] == 0 } {
    error "eco: no scan_out port, whose paths BMOD_ECO_FAST_SCAN_OUTPUTS names"
  }
  foreach port $ports {
    set path [lindex [find_timing_paths -to $port -path_delay max -sort_by_slack] 0]
    if { [llength $path] == 0 } {
      error "eco: no timed path to [get_full_name $port] in [file tail $sdc]"
    }
    set before [path_arrival $path]
    set changes [swap_path_faster $path $clock_cells]
    set hold [worst_hold]
    if { $hold < $hold_floor } {
      foreach change [lreverse $changes] {
        lassign $change inst master
        $inst swapMaster $master
      }
      puts "eco: [get_full_name $port]: [llength $changes] cells taken back, which left hold at [format %.1f $hold] ps"
      continue
    }
    set after [path_arrival [lindex [find_timing_paths -to $port -path_delay max -sort_by_slack] 0]]
    foreach change $changes {
      dict set swapped [[lindex $change 0] getName] 1
    }
    puts [format "eco: %s: %d cells one threshold faster, arrival %.1f ps, was %.1f" \
      [get_full_name $port] [llength $changes] $after $before]
  }
  puts "figure scan_output_swapped [dict size $swapped]"
  return $swapped
}

if { [env_var_equals BMOD_ECO_FAST_SCAN_OUTPUTS 1] } {
  set floor_swapped [dict merge $floor_swapped \
    [fast_scan_outputs [lindex $sdcs end] $clock_cells $::env(BMOD_ECO_HOLD_MARGIN)]]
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
# Every net on a new, resized or moved cell loses its wires and is routed again, except on the
# cells that SETUP FLOORS or SCAN OUTPUTS swapped to a faster threshold and that stayed in place: the kit's three
# threshold libraries give each cell the same footprint and pins, and differ only in the implant
# layers.
proc threshold_twin { a b } {
  regsub {_ASAP7_75t_(R|L|SL)$} $a "" base_a
  regsub {_ASAP7_75t_(R|L|SL)$} $b "" base_b
  return [expr {$a ne $base_a && $b ne $base_b && $base_a eq $base_b}]
}
set moved_names [dict create]
foreach inst $moved {
  dict set moved_names [$inst getName] 1
}
set swapped_in_place 0
set reroute_cells $moved
foreach inst $changed {
  set name [$inst getName]
  if { [dict exists $floor_swapped $name] && ![dict exists $moved_names $name]
       && [threshold_twin [lindex [dict get $start $name] 0] [[$inst getMaster] getName]] } {
    incr swapped_in_place
  } else {
    lappend reroute_cells $inst
  }
}
puts "figure threshold_swaps_in_place $swapped_in_place"
set rerouted [dict create]
foreach inst $reroute_cells {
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

# A round that left every net as it was keeps its routing.
if { [dict size $rerouted] == 0 } {
  puts "eco: no net lost its wires, so the routing is kept"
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
