# CLOCK TREE
# BUFx12 throughout, as in the partition. The SRAMs' and the partitions' clock pins are taken off
# the clock net before the tree is built and hung on it afterwards (flow/scripts/top_cts_attach.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/scripts/top_cts_detach.tcl

# REPAIR AFTER THE TREE
# The port budgets follow the built tree, so the flow's own repair is replaced by one that
# reads the SDC again first (flow/scripts/top_cts_repair.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/top_cts_repair.tcl
export BMOD_SDC = flow/top/tandil_bmod_func.sdc

# Hold is closed 12 ps beyond its requirement, since flat timing reads hold a few ps worse at the
# partition boundary than the abstract does and B0 adds 5 ps of hold uncertainty.
export HOLD_SLACK_MARGIN = 12
# Setup keeps 30 ps for routing and extraction, which took 29 ps in t12.
export SETUP_SLACK_MARGIN = 30
