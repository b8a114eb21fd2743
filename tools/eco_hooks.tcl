# ECO EDIT SESSION
# The router's own edit session for a routed database. The first call opens it; each later call
# places the cells that changed, with the fillers taken out until the stage fills again, never moving
# a locked or dont_touch cell, and routes the changed nets globally. It returns a dict of overflow,
# edges, setup, hold and tns. global_route -end_incremental closes the session.
proc follow_layout_edits {} {
  return [follow_edits]
}
