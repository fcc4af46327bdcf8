# PARTITION CLOCK PINS
# The first step of the top's A0 closure ECO (eco/eco.mk), on the routed database.
#
# The tree step aims every partition's clock pin at one target, taken from the mean clock arrival
# of all the top's registers (flow/scripts/top_cts_attach.tcl). Flat timing compares each
# partition's port registers with the top's registers that face them (scripts/flat_timing.tcl),
# and on t24's top it put u_part0's 30.0 ps after them at SS, against its 30 ps window, and hold
# at FF at -0.0 ps from u_router.sym_data[58] into u_part0; u_part0's pin was the latest of the
# four. Each partition named in BMOD_ECO_FAST_PARTITION_CLOCKS has the clock cells that the tree
# step placed for its pin alone (PARTITION_clock_buffer, _route_N and _delay_N, followed back from
# the pin) taken one threshold faster, LVT to SLVT or RVT to LVT. A threshold swap keeps the
# cell's footprint and pins, so every clock net keeps its wires; the lockup latches' buffer hangs
# on the pin's net and moves with the pin. On t24's A0 sign-off parasitics the three cells in
# front of u_part0's pin, swapped in the timer alone, took the pin 16 ps earlier at SS and 5.6 ps
# at FF. The closure ECO (eco/eco_repair.tcl) then starts from this step's database with the
# routed database's parasitics, whose nets are the same.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

set results $::env(BMOD_ECO_RESULTS)
file mkdir $results
read_db $::env(BMOD_ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

set spef_corners {slow SS typical TT fast FF}
foreach corner $::env(CORNERS) {
  set spef $::env(BMOD_ECO_SPEF)/[dict get $spef_corners $corner].spef
  if { ![file exists $spef] } {
    error "eco: no SPEF $spef"
  }
  log_cmd read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc [lindex $::env(BMOD_ECO_SDCS) 0]
set_propagated_clock [all_clocks]

# The early arrival is the fast corner's, the late one the slow corner's.
proc pin_arrivals { name } {
  sta::worst_slack_cmd min
  set times {}
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise $min_max]
    if { $path == "NULL" } {
      error "eco: no clock arrival at $name"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

proc next_threshold { master } {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [regsub "${from}\$" $master $to name] } {
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          return NULL
        }
      }
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

set partitions $::env(BMOD_ECO_FAST_PARTITION_CLOCKS)
if { [llength $partitions] == 0 } {
  error "eco: BMOD_ECO_FAST_PARTITION_CLOCKS names no partition"
}
set swapped 0
foreach partition $partitions {
  set pin [$block findITerm $partition/clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    error "eco: no connected clock pin $partition/clk"
  }
  lassign [pin_arrivals $partition/clk] early late

  # The pin's own cells, from the pin back to the first cell that the tree step did not place
  # for it.
  set cells {}
  set net [$pin getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match ${partition}_clock_* [$driver getName]] } {
      break
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      error "eco: [$driver getName] in front of $partition/clk is no buffer"
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  if { [llength $cells] == 0 } {
    error "eco: no clock cell of $partition's own in front of $partition/clk"
  }
  set count 0
  foreach inst $cells {
    set former [[$inst getMaster] getName]
    set faster [next_threshold $former]
    if { $faster eq "NULL" } {
      puts "eco: [$inst getName] ($former) has no faster threshold"
      continue
    }
    $inst swapMaster $faster
    puts "eco: clock cell [$inst getName] $former -> [$faster getName]"
    incr count
  }
  if { $count == 0 } {
    error "eco: none of the [llength $cells] clock cells in front of $partition/clk could be swapped"
  }
  incr swapped $count
  lassign [pin_arrivals $partition/clk] new_early new_late
  puts [format "eco: %s/clk: %d of %d own clock cells one threshold faster, pin at %.1f and %.1f ps, was %.1f and %.1f ps (fast early, slow late)" \
    $partition $count [llength $cells] $new_early $new_late $early $late]
  puts [format "figure partition_clock_shift_%s_fast %.1f" $partition [expr {$new_early - $early}]]
  puts [format "figure partition_clock_shift_%s_slow %.1f" $partition [expr {$new_late - $late}]]
}
puts "figure partition_clock_cells_swapped $swapped"

write_db $results/$::env(BMOD_ECO_STEM).odb
