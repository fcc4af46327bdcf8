# PARTITION CLOCK PINS AFTER REPAIR
# After the repair the tree read about 45 ps later than when the pins were attached, while a pin fed
# from the clock port's own buffer stayed where it was: u_part3 led its target by 41 ps (t08). Such a pin gets delay buffers in front
# of its own clock buffer until it is within 10 ps of its target.
proc pin_arrival { name } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise min]
  return [sta::time_sta_ui [$path arrival]]
}

proc register_mean { } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    if { $path != "NULL" && [get_property $pin lib_pin_name] == "CLK" } {
      set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
estimate_parasitics -placement
sta::worst_slack_cmd min
set target [expr {[register_mean] - $insertion}]
set added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "bmod_partition" } {
    continue
  }
  set name [$inst getName]
  set buffer [$block findInst "${name}_clock_buffer"]
  set arrival [pin_arrival $name/clk]
  set count 0
  while { $target - $arrival > 10.0 && $count < 8 } {
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set delay [odb::dbInst_create $block $delay_master "${name}_clock_delay_$count"]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clock_delay_net_$count"]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $tap
    [$delay findITerm Y] connect $net
    $input connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd min
    set arrival [pin_arrival $name/clk]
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
