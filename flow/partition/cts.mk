# CLOCK TREE
# BUFx12 throughout keeps the insertion delay short (about 130 ps at FF in this partition).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/scripts/cts_sram_detach.tcl

# REPAIR AFTER THE TREE
# The port budgets follow the built tree, so the flow's own repair is replaced by one that
# reads the SDC again first (flow/scripts/cts_repair.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_repair.tcl

# Hold is closed 15 ps beyond its requirement: flat timing reads hold inside a block a few ps worse,
# extraction took up to 8 ps after global route (p10), and B0 adds 5 ps of hold uncertainty.
# Setup keeps 15 ps for extraction, which took 5 ps in p10.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15
