# The hub is near 40% full. At 0.55 the placer packed its logic against the inner corner and
# left the south of the hub empty (t07).
export PLACE_DENSITY = 0.45

# Slew is repaired to 70% of the 150 ps limit, as in the partition.
export SLEW_MARGIN = 30

# As in the partition, timing-driven placement stalls on rebuffering; setup is repaired after it.
export GPL_TIMING_DRIVEN = 0

# Repeaters on nets that cross a partition are first dropped over it, up to 60 um from the
# nearest row, which is beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 150}

# HOOKS
# Chains are stitched by location once global placement has placed the flops.
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_scan_stitch.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_connect.tcl
