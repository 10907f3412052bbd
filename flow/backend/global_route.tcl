# Global route, then repair on the routed estimate and row fill
source flow/backend/level.tcl
load_level $build/4_cts.odb

# routing resources
# M2 and M3 lose more to the rails, the cell pins and the SRAM pin
# channels than the layers above them.
lassign [split $::env(LEVEL_SIGNAL_LAYERS) -] bottom top
set_global_routing_layer_adjustment M2-M3 $::env(LEVEL_ADJUST_LOW)
set_global_routing_layer_adjustment M4-$top $::env(LEVEL_ADJUST_HIGH)

global_route -guide_file $build/5_1_route.guide \
  -congestion_iterations 50 \
  -congestion_report_file $build/5_1_congestion.rpt

estimate_parasitics -global_routing
report_stage $build/5_1_grt_before_repair.rpt
report_corners $build/5_1_grt_before_repair.rpt

# repair on global-route parasitics
# The slew margin leaves room for the routed wire: the partition's routed
# data pin slew came out up to 2.3 ps over the limit on a 60-load net that
# repair at this stage had passed with no margin (run record "Partition tree with SRAM clock buffers").
global_route -start_incremental
repair_design -slew_margin $::env(LEVEL_SLEW_MARGIN) -cap_margin $::env(LEVEL_CAP_MARGIN)
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $::env(LEVEL_HOLD_MARGIN)
global_connect
detailed_placement {*}$::env(LEVEL_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -guide_file $build/5_1_route.guide \
  -congestion_report_file $build/5_1_congestion_final.rpt

# fill every row
# The fill goes in ahead of detailed routing, so that the router sees the
# decaps' metal.
filler_placement $asap7_fill_cells
global_connect
check_placement -verbose
check_supply {VDD VSS}

estimate_parasitics -global_routing
report_stage $build/5_1_grt_timing.rpt
report_corners $build/5_1_grt_timing.rpt
write_db $build/5_1_grt.odb
