source flow/scripts/top_clock_wires.tcl

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 at about 20.
set_wire_rc -clock -layer M5

# CLOCK PORT BUFFER
# The clock port drove the long wires to the first buffers of the tree itself, and its net read more
# than B0's 110 ps at both corners (t13). A BUFx16f at the pin takes over every load.
set block [ord::get_db_block]
set port [$block findBTerm clk]
set port_net [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_port_buffer]
$root_buffer setLocation {*}[legal_point $block [expr {([$box xMin] + [$box xMax]) / 2}] \
  [expr {([$box yMin] + [$box yMax]) / 2 - 3000}]]
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_port_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and the partitions on a macro tree of their own, clocked apart
# from the registers. Their clock pins are taken off the clock net here and hung on the register tree
# once it is built.
set ::sram_clock_pins {}
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "bmod_partition" } {
    set pin [$inst findITerm clk]
    lappend ::partition_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  } elseif { [string match fakeram* $master] } {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# The lockup latches after each partition are hung on that partition's clock once it is attached.
set latches [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^scan_lockup_(part\d)} [$inst getName] -> partition] } {
    set pin [$inst findITerm CLK]
    dict lappend latches "u_$partition" $pin
    $pin disconnect
  }
}
set ::lockup_clock_pins {}
dict for {partition pins} $latches {
  lappend ::lockup_clock_pins [list $partition $pins]
}
if { [llength $::lockup_clock_pins] != 4 } {
  utl::error FLW 967 "lockup latches found after [llength $::lockup_clock_pins] partitions, not 4"
}
puts "Clock pins detached: [llength $::sram_clock_pins] SRAMs, [llength $::partition_clock_pins] partitions, [dict size $latches] groups of lockup latches"
