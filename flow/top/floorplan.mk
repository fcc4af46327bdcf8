# OUTLINE
# The L outline follows the partition's abstract (flow/scripts/top_outline.py).
export BMOD_CHANNEL = 12
export BMOD_SPINE = 12
export BMOD_EAST_STRIP = 30
export BMOD_CORE_MARGIN = 1.08
-include $(WORK_HOME)/outline.mk
export PLACE_SITE = asap7sc7p5t

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# MACROS AND PINS
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = flow/scripts/top_pins.tcl

# SCAN, PORT REGISTERS AND POWER
export PRE_FLOORPLAN_TCL = flow/scripts/scan_controls.tcl
export POST_FLOORPLAN_TCL = flow/scripts/top_floorplan_post.tcl
export PDN_TCL = flow/scripts/top_pdn.tcl
