set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side $::env(BMOD_PARTITION_SIDE)
set channel $::env(BMOD_CHANNEL_WIDTH)
set strip $::env(BMOD_STRIP_WIDTH)
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc pins_matching { block patterns } {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# The nearest track of a layer to a point along an edge.
proc on_track { value layer along_x } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $grid == "NULL" } {
    utl::error FLW 933 "no tracks on $layer"
  }
  if { $along_x } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set track [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

# Places pins from one centre along an edge, a fixed pitch apart, each on its layer's nearest
# track. Pins are 0.6 um long, so a centre sits 0.3 um inside the die.
proc place_row { names layer pitch x y dx dy } {
  set tech [ord::get_db_tech]
  set wire [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  set index 0
  foreach name $names {
    set px [expr {$x + $index * $pitch * $dx}]
    set py [expr {$y + $index * $pitch * $dy}]
    if { $dx != 0 } {
      set px [on_track $px $layer 1]
    } else {
      set py [on_track $py $layer 0]
    }
    if { $dx != 0 } {
      set size [list $wire 0.6]
    } else {
      set size [list 0.6 $wire]
    }
    place_pin -pin_name $name -layer $layer -location [list $px $py] -pin_size $size
    incr index
  }
}

# SYMBOL STREAM: WEST EDGE AT THE SPINE
set stream [pins_matching $block {s_axis_*}]
set pitch 0.144
set spine_middle [expr {$::env(BMOD_NORTH_ROW_Y) - $::env(BMOD_SPINE_WIDTH) / 2}]
set start [expr {$spine_middle - ([llength $stream] - 1) * $pitch / 2}]
place_row $stream M4 $pitch 0.3 $start 0 1

# NORTH EDGE
# The M7 pins on the north edge keep clear of the edges of the global router's cells, which are
# 0.57 um wide from the die's origin: n pins to a cell stand at its n middles. Two pins that fell
# within 0.03 um of a cell's edge could not be left by the detailed router (DRT-0255 in t08 and t09).
set gcell 0.57
proc gcell_middle { x per_cell } {
  upvar gcell gcell
  return [expr {(floor($x / $gcell) + 0.5 / $per_cell) * $gcell}]
}

# CONTROL AND TEST: NORTH EDGE OVER THE HUB
# Centred on the channel between P0 and P1, the hub's west end, so that their pin registers
# can sit in the channel under the pins.
set control [pins_matching $block {clk rst_n scan_en test_mode scan_in* scan_out*}]
set channel_middle [expr {$::env(BMOD_MARGIN) + $side + $channel / 2}]
set start [gcell_middle [expr {$channel_middle - ([llength $control] - 1) * $gcell / 2}] 1]
place_row $control M7 $gcell $start [expr {$height - 0.3}] 1 0

# STROBE AND AHB-LITE: NORTH EDGE OVER THE EAST STRIP
# The strobe comes first, at the strip's west end above the sequencer. Over the channel between P0
# and P1, its pin registers pulled the sequencer's decision logic away from its state, and the
# one-cycle loop on u_sequencer.running crossed the die and missed setup by 16.7 ps (t12).
set fabric [concat [pins_matching $block {frame_strobe frame_start}] [pins_matching $block {hclk ahb_*}]]
set per_cell [expr {int(ceil([llength $fabric] * $gcell / ($strip - 1.0)))}]
if { $per_cell > 2 } {
  utl::error FLW 931 "[llength $fabric] strobe and AHB pins do not fit over the east strip"
}
set start [gcell_middle [expr {$width - $strip + 0.5}] $per_cell]
place_row $fabric M7 [expr {$gcell / $per_cell}] $start [expr {$height - 0.3}] 1 0

# DAC SAMPLES: THE NOTCH'S INNER EDGES, FROM THE INNER CORNER
# dac_i runs down the notch's west edge, dac_q along its north edge. Four tracks apart, so that
# the wires into the corner don't crowd it.
set pitch 0.576
place_row [pins_matching $block {dac_i* dac_valid}] M4 $pitch [expr {$width / 2 - 0.3}] \
  [expr {$height / 2 - 1.0}] 0 -1
place_row [pins_matching $block {dac_q*}] M5 $pitch [expr {$width / 2 + 1.0}] \
  [expr {$height / 2 + 0.3}] 1 0

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 932 "pins without a place: $unplaced"
}
