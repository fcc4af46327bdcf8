# OUTLINE
# The square outline is sized from the synthesized area (flow/scripts/outline.py).
# Placement growth (scan flops and repair) is measured, the tree and hold allowance is estimated.
export BMOD_UTILIZATION = 0.52
export BMOD_PLACE_GROWTH = 1.12
export BMOD_TREE_ALLOWANCE = 0.05
export BMOD_CORE_MARGIN = 1.08
-include $(WORK_HOME)/outline.mk
export PLACE_SITE = asap7sc7p5t

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# SRAMS AND PINS
export MACRO_PLACEMENT_TCL = flow/scripts/partition_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = flow/scripts/partition_pins.tcl

# SCAN AND POWER
export PRE_FLOORPLAN_TCL = flow/scripts/scan_controls.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export PDN_TCL = flow/scripts/partition_pdn.tcl
