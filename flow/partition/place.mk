export PLACE_DENSITY = 0.62

# Timing-driven placement first removes every synthesis buffer, and rebuffering the high-fanout
# nets inside the placer stalled for over ten minutes; setup is repaired after placement instead.
export GPL_TIMING_DRIVEN = 0

# HOOKS
# Chains are stitched by location once global placement has placed the flops.
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_connect.tcl
