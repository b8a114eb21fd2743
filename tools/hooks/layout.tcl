# LAYER RANGE OF NETS
# The router's own per-net setting; global and detailed routing both keep to it.
proc hold_nets_to_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# SETUP REPAIR SETTINGS
# Setup repair that leaves the clock missed goes on with the ends that are within reach.
proc repair_reachable_ends {} {
  set_opt_config -close_reachable 1
}

# Area that setup repair gives for one percent of the period.
proc repair_area_price {percent} {
  set_opt_config -area_per_period $percent
}
