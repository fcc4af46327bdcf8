# PLAN SRAM CLOCKS
# The SRAM clock attachment takes the first tap that brings an SRAM's clock ahead of its target, and
# at the top that was 134 ps ahead of the earliest register driving the SRAM instead of 65 ps (t09).
# After routing the plan SRAMs were clocked 213 ps before the top's registers at FF, and their read
# data missed hold by up to 42 ps at SS (t12). Here each plan SRAM's clock is brought back to 65 ps
# ahead of those registers, measured with the constraints read again.
estimate_parasitics -placement
sta::worst_slack_cmd min
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry sram_pin clock_net
  set sram [$sram_pin getInst]
  set sram_name [$sram getName]
  set earliest [sram_earliest_register $sram]
  set target [expr {$earliest - $sram_offset}]
  # The buffer beside the SRAM drives its clock pin, and the first buffer drives that one.
  set last ""
  foreach iterm [[$sram_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set last [$iterm getInst]
    }
  }
  set buffer_input ""
  foreach iterm [[[$last findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer_input [[$iterm getInst] findITerm A]
    }
  }
  if { $buffer_input == "" } {
    utl::error FLW 981 "no clock buffers in front of $sram_name"
  }
  set sram_sta_pin [get_pins -of_objects [get_cells $sram_name] -filter "lib_pin_name == clk"]

  # The attachment puts its first buffer halfway to its tap, however far, and in t13 the wire from
  # there to the SRAM crossed P2 and broke B0's 110 ps. The first buffer moves beside its tap, and
  # the wire on to the SRAM's own buffer gets a route.
  set first [$buffer_input getInst]
  set tap_box ""
  foreach iterm [[$buffer_input getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set tap_box [$iterm getBBox]
    }
  }
  if { $tap_box != "" } {
    $first setLocation {*}[legal_point $block [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}] \
      [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]]
  }
  set repeaters [clock_route $block [[$first findITerm Y] getNet] [$last findITerm A] "sram_clock_${index}"]
  estimate_parasitics -placement
  sta::worst_slack_cmd min

  # The taps of the tree all lie far from the plan SRAMs and bring them after their target, so delay
  # buffers go in front of the first buffer until the SRAM is within 15 ps ahead of its target.
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set measured [early_arrival $sram_sta_pin]
  set delays 0
  while { $target - $measured > 15.0 && $delays < 12 } {
    insert_clock_delay $block $delay_master $buffer_input "sram_clock_${index}" $delays
    set measured [early_arrival $sram_sta_pin]
    incr delays
  }
  puts [format "Plan SRAM %s clock at %.1f ps after %d repeaters and %d delay buffers, registers from %.1f ps, target %.1f ps (fast corner, estimated)" \
    $sram_name $measured $repeaters $delays $earliest $target]
  incr index
}
estimate_parasitics -placement
