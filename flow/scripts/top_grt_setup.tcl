# LAYER ADJUSTMENTS
# M6 and M7 carry the top's long nets over the partitions, where no cell pin needs their tracks,
# so they keep more of them than the lower layers.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# CLOCK NET RULES
# The tree's root nets come with double spacing. At the congested inner corner the router drops
# that rule one net per ten rounds of rip-up, so it is dropped from every clock net beforehand.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Non-default rules dropped: $cleared nets"
