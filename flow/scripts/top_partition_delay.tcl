# PARTITION CLOCK PINS AFTER REPAIR
# After the repair the tree read about 45 ps later than when the pins were attached, while a pin fed
# from the clock port's own buffer stayed where it was: u_part3 led its target by 41 ps (t08). Such
# a pin gets delay buffers in front of its own clock buffer until it is within 10 ps of its target.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
estimate_parasitics -placement
sta::worst_slack_cmd min
set target [expr {[lindex [register_mean] 0] - $insertion}]
set added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "bmod_partition" } {
    continue
  }
  set name [$inst getName]
  set buffer [$block findInst "${name}_clock_buffer"]
  set arrival [clock_arrival [get_pins $name/clk] min]
  set count 0
  while { $target - $arrival > 10.0 && $count < 8 } {
    insert_clock_delay $block $delay_master [$buffer findITerm A] "${name}_clock" $count
    set arrival [clock_arrival [get_pins $name/clk] min]
    incr count
  }
  incr added $count
  puts [format "Partition %s clock pin at %.1f ps after %d delay buffers, target %.1f ps (fast corner, estimated)" \
    $name $arrival $count $target]
}
if { $added } {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper -hold
  detailed_placement
  estimate_parasitics -placement
}
