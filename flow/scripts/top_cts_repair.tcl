# LONG CLOCK WIRES OF THE TREE
source flow/scripts/top_clock_wires.tcl
repair_clock_wires [ord::get_db_block] 70000
estimate_parasitics -placement

# MACRO CLOCK PINS
# The SRAMs as in the partition, then the partitions.
source flow/scripts/cts_sram_attach.tcl
source flow/scripts/top_cts_attach.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival of the tree, so the SDC is read again now.
# SDC_FILE is unset by this stage, hence the flow's own variable.
set ::clock_tree_built 1
read_sdc $::env(BMOD_SDC)
source flow/scripts/scan_controls.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/scripts/top_sram_clocks.tcl

# PARTITION INPUTS WHILE THE VIEWS ARE PLACED
# A view from the placed partition carries its whole unbuffered clock net on the clock pin (1.5 pF
# at the fast corner), so that pin arrives 200 to 300 ps after the top's registers, and every
# partition input reads a hold miss that a routed view will not have. Until the views come from
# the routed partition, the flow leaves hold at the partitions' inputs unrepaired. The exception
# stays in the flow's own SDC for the later stages; sign-off reads the committed one.
if { $insertion == 0.0 } {
  set partition_inputs [get_pins -of_objects [get_cells * -filter "ref_name == bmod_partition"] -filter "direction == input"]
  set_false_path -hold -to $partition_inputs
  puts "Partition inputs left out of hold repair: [llength $partition_inputs]"
}

# REPAIR
# The port-register groups are hung after the first repair, on taps measured then: hung before it,
# the stream registers came 28 ps after the registers' mean once repair and legalization were done
# (the trial run before t13). A second repair follows.
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
source flow/scripts/top_port_clocks.tcl
source flow/scripts/top_partition_delay.tcl
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
source flow/scripts/top_clock_report.tcl
