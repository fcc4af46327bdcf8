# GLOBAL ROUTE
# Signals stop at M7 (floorplan.mk), and M8 and M9 carry the grid alone.
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/top_grt_report.tcl

# The cells around the inner corner overflow the router's cells there (runs/t06.rst). With the clock
# rules dropped, ten rounds of rip-up brought the overflow from 1,689 to 301, so thirty are allowed.
# The incremental repair, whose reroutes each meet the same corner, is skipped.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# FINAL
# The platform gives M8 and M9 no resistance, which stops the final drop analysis.
export PRE_FINAL_REPORT_TCL = flow/scripts/top_layer_rc.tcl

# GDS
# The SRAMs have no layout, and the partition's comes from its own routed run once there is one.
export ADDITIONAL_GDS = $(wildcard build/partition/results/asap7/bmod_partition/base/6_final.gds)
export GDS_ALLOW_EMPTY = fakeram.*|bmod_partition
