set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side $::env(BMOD_PARTITION_SIDE)
set channel $::env(BMOD_CHANNEL_WIDTH)
set strip $::env(BMOD_STRIP_WIDTH)
set margin $::env(BMOD_MARGIN)
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc is_flop { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The flops that a port reaches through buffers and inverters alone.
proc port_registers { bterm } {
  set input [expr {[$bterm getIoType] == "INPUT"}]
  set found {}
  set nets [list [$bterm getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [is_flop $inst] } {
        if { $input && $pin == "D" || !$input && $pin == "QN" } {
          lappend found $inst
        }
      } elseif { [is_repeater $inst] } {
        if { $input && $pin == "A" } {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif { !$input && $pin == "Y" } {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Each group of ports gets an inclusive region next to its pins that holds its registers.
proc fence { block dbu name patterns box } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set count 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    foreach inst [port_registers $bterm] {
      if { [$inst getRegion] == "NULL" } {
        $region addInst $inst
        incr count
      }
    }
  }
  puts "Region $name: $count port registers in $box"
}

# PORT REGISTER REGIONS
set north $::env(BMOD_NORTH_ROW_Y)
set spine $::env(BMOD_SPINE_WIDTH)
set sram_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
fence $block $dbu stream {s_axis_*} \
  [list $margin [expr {$north - $spine}] [expr {$margin + 20}] $north]
fence $block $dbu strobe {frame_strobe frame_start} \
  [list [expr {$width - $strip}] [expr {$height - 10}] \
     [expr {$width - $margin - $sram_width - 2 * $::env(MACRO_ROWS_HALO_X)}] $height]
fence $block $dbu dac {dac_*} \
  [list [expr {$width / 2 - $margin - 25}] [expr {$height / 2 - 25}] \
     [expr {$width / 2 - $margin}] [expr {$height / 2 + $margin}]]
fence $block $dbu fabric {ahb_*} \
  [list [expr {$width - $strip}] [expr {$height - 45}] \
     [expr {$width - $margin - $sram_width - 2 * $::env(MACRO_ROWS_HALO_X)}] [expr {$height - 10}]]

# The strobe's pin register has a synchronous reset, so a gate stands between it and its pin.
set strobe_region [$block findRegion strobe]
foreach inst [$block getInsts] {
  if { [string match {u_sequencer.strobe$*} [$inst getName]] && [$inst getRegion] == "NULL" } {
    $strobe_region addInst $inst
    puts "Region strobe: [$inst getName] added"
  }
}
