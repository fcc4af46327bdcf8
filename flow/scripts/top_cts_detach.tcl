# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 at about 20.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and the partitions on a macro tree of their own, clocked apart
# from the registers. Their clock pins are taken off the clock net here and hung on the register tree
# once it is built.
set ::sram_clock_pins {}
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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
puts "Clock pins detached: [llength $::sram_clock_pins] SRAMs, [llength $::partition_clock_pins] partitions"
