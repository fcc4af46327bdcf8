# SRAM CLOCK PINS
source flow/scripts/cts_sram_attach.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival of the tree, so the SDC is read again now.
# SDC_FILE is unset by this stage, hence the flow's own variable.
set ::clock_tree_built 1
read_sdc $::env(BMOD_SDC)
source flow/scripts/scan_controls.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
source flow/scripts/cts_report.tcl
