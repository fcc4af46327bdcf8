# PARTITION CLOCK PINS AFTER REPAIR
# After the repair the tree read about 45 ps later than when the pins were attached, while a pin fed
# from the clock port's own buffer stayed where it was: u_part3 led its target by 41 ps (t08). Such
# a pin gets delay buffers in front of its own clock buffer until its shared error is within 10 ps.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
estimate_parasitics -placement
sta::worst_slack_cmd min
set target [expr {[lindex [register_mean] 0] - $insertion}]
set target_slow [expr {[lindex [register_mean max] 0] - $insertion_slow}]
set added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "bmod_partition" } {
    continue
  }
  set name [$inst getName]
  set buffer [$block findInst "${name}_clock_buffer"]
  lassign [clock_error [get_pins $name/clk] $target $target_slow] error arrival arrival_slow
  set count 0
  while { $error < -10.0 && $count < 8 } {
    insert_clock_delay $block $delay_master [$buffer findITerm A] "${name}_clock" $count
    lassign [clock_error [get_pins $name/clk] $target $target_slow] error arrival arrival_slow
    incr count
  }
  incr added $count
  puts [format "Partition %s clock pin at %.1f and %.1f ps after %d delay buffers, targets %.1f and %.1f ps (fast and slow, estimated)" \
    $name $arrival $arrival_slow $count $target $target_slow]
}
if { $added } {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper -hold
  detailed_placement
  estimate_parasitics -placement
}
