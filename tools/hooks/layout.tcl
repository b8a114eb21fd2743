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

# CLOCK TREE
# The tree builder's own limits on skew and slew; the sink slew and cluster limits are optional.
proc build_clock_tree {buffers root skew slew {sink_slew ""} {cluster_size ""} {cluster_diameter ""}} {
  set options [list -buf_list $buffers -root_buf $root -max_skew $skew -max_slew $slew -apply_ndr none]
  if {$sink_slew ne ""} {
    lappend options -max_sink_slew $sink_slew
  }
  if {$cluster_size ne ""} {
    lappend options -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
  }
  clock_tree_synthesis {*}$options
}
