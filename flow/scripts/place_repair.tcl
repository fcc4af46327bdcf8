# SETUP REPAIR
# Placed timing is judged before the clock tree, so setup is repaired on placement parasitics.
repair_timing_helper -setup -skip_last_gasp
