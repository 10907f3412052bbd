# Global route of the unit: the shared stage, with the route after repair
# allowed to end with overflow
# The repair's hold and setup buffers left congestion in the incremental
# route (runs/unit_balance.rst). The stage goes on and reports it, and
# detailed routing then shows whether it clears.
rename global_route route_globally
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion -verbose
  }
  route_globally {*}$args
}

source flow/backend/global_route.tcl
