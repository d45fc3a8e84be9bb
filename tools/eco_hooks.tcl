# INCREMENTAL PLACE AND ROUTE
# The layout tool's own edit session: the first call opens it on the routed design, and each later call
# places the cells that changed and routes the nets that changed, in detail, then extracts them again.
proc eco_open_edits {} {
  follow_edits
}

proc eco_place_and_route {} {
  return [follow_edits -detailed]
}
