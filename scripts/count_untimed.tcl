# Counts the registers whose clock pin gets no clock edge in a session set up as a repair session
# sets itself up: its database, corners and SDC, scan controls held or free, and with or without
# the gates opened by eco/clock_gates.tcl.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BMOD_COUNT_ODB)
source eco/clock_gates.tcl

set ::clock_tree_built 1
read_sdc $::env(BMOD_COUNT_SDC)
set_propagated_clock [all_clocks]
if { $::env(BMOD_COUNT_FREE_SCAN) } {
  source flow/scripts/scan_controls.tcl
}
set opened 0
if { $::env(BMOD_COUNT_OPEN_GATES) } {
  set opened [open_held_gates]
  if { $opened > 0 } {
    read_sdc $::env(BMOD_COUNT_SDC)
    set_propagated_clock [all_clocks]
    if { $::env(BMOD_COUNT_FREE_SCAN) } {
      source flow/scripts/scan_controls.tcl
    }
  }
}

# CLOCK EDGES
# A register is timed at a corner when its clock pin has both a rising and a falling clock
# arrival there. A gate held open in OpenSTA passes the fall alone.
sta::find_timing
set registers 0
set untimed [dict create]
set examples [dict create]
foreach corner $::env(CORNERS) {
  dict set untimed $corner 0
}
foreach pin [all_registers -clock_pins] {
  incr registers
  set edges [dict create]
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ (\S+) \S+ \S+ [v^] \(clock (prop|ideal)\)} [$path tag] -> corner] } {
          dict set edges $corner $edge 1
        }
      }
      $paths finish
    }
  }
  foreach corner $::env(CORNERS) {
    if { ![dict exists $edges $corner rise] || ![dict exists $edges $corner fall] } {
      dict incr untimed $corner
      if { ![dict exists $examples $corner] } {
        dict set examples $corner [get_full_name $pin]
      }
    }
  }
}

puts "count: $::env(BMOD_COUNT_LABEL) gates opened $opened"
foreach corner $::env(CORNERS) {
  set example [expr {[dict exists $examples $corner] ? " (first [dict get $examples $corner])" : ""}]
  puts "untimed $::env(BMOD_COUNT_LABEL) $corner [dict get $untimed $corner] of $registers$example"
}
if { $registers == 0 } {
  error "count: no register found"
}
if { [env_var_equals BMOD_COUNT_EXPECT_ZERO 1] } {
  foreach corner $::env(CORNERS) {
    if { [dict get $untimed $corner] > 0 } {
      error "count: $::env(BMOD_COUNT_LABEL) leaves [dict get $untimed $corner] registers untimed at $corner"
    }
  }
}
