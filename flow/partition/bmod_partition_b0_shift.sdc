source [file join [file dirname [info script]] bmod_partition_shift.sdc]

# B0 RULES
# The B0 stepping's rules come from fast-corner correlation on a sister die, so they override A0's 5 ps and 150 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
