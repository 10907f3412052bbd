# Global route of the unit: the shared stage, with the repair on placement
# parasitics and no incremental route
# The incremental route around the repair first ended with a false 1.9
# million overflow (run record "Unit clock tree balance and first route") and then stopped on GRT-0229, an
# edge usage of 65,535 (run record "Top-level setup misses traced to RTL and synthesis"). The repair here reads
# placement parasitics instead, and the reroute stage routes the whole
# design again afterwards.
set unit_routes_stale 0

rename global_route route_globally
proc global_route {args} {
  if {"-start_incremental" in $args} {
    set ::unit_routes_stale 1
    estimate_parasitics -placement
    return
  }
  if {"-end_incremental" in $args} {
    return
  }
  route_globally {*}$args
}

# Clock wires are estimated on the tree stage's layer.
rename estimate_parasitics estimate_with_tool
proc estimate_parasitics {args} {
  if {$::unit_routes_stale && "-global_routing" in $args} {
    set args [lreplace $args [lsearch $args -global_routing] [lsearch $args -global_routing] -placement]
  }
  set_wire_rc -clock -layer $::env(UNIT_CLOCK_RC_LAYER)
  estimate_with_tool {*}$args
}

source flow/backend/global_route.tcl
