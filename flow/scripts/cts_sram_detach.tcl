# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 at about 20.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off the clock net here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "SRAM clock pins detached: [llength $::sram_clock_pins]"
