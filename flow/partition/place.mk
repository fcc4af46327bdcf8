export PLACE_DENSITY = 0.62

# Slew is repaired to 70% of the 150 ps limit, so that routed nets keep under it (p10 read 158 ps
# on nets repaired without margin) and most already meet the 110 ps of B0.
export SLEW_MARGIN = 30

# Timing-driven placement first removes every synthesis buffer, and rebuffering the high-fanout
# nets inside the placer stalled for over ten minutes; setup is repaired after placement instead.
export GPL_TIMING_DRIVEN = 0

# HOOKS
# Chains are stitched by location once global placement has placed the flops.
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_connect.tcl
