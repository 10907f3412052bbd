# Global route of the unit again, from scratch, after the repair
# The incremental route that closes the repair left 1.9 million units of
# overflow on M4 to M6, with single edges at 65,525, while a full route of
# the same database has none (runs/unit_balance.rst). Detailed routing
# takes this stage's guides.
source flow/backend/level.tcl
load_level $build/5_1_grt.odb

lassign [split $::env(LEVEL_SIGNAL_LAYERS) -] bottom top
set_global_routing_layer_adjustment M2-M3 $::env(LEVEL_ADJUST_LOW)
set_global_routing_layer_adjustment M4-$top $::env(LEVEL_ADJUST_HIGH)
global_route -guide_file $build/5_1_reroute.guide \
  -congestion_iterations 50 -verbose \
  -congestion_report_file $build/5_1_reroute_congestion.rpt

estimate_parasitics -global_routing
report_stage $build/5_1_reroute_timing.rpt
report_corners $build/5_1_reroute_timing.rpt
write_db $build/5_1_reroute.odb
