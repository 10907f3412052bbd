# bm25_part timing-driven global placement
source flow/common/asap7.tcl
source flow/common/strict_sdc.tcl
source flow/common/report.tcl
set build $::env(PART_BUILD)
set_thread_count $::env(THREADS)

foreach lib [asap7_liberty SS] {
  read_liberty $lib
}
read_liberty $asap7_sram_liberty
read_db $build/2_floorplan.odb
read_sdc constraints/bm25_part_flow.sdc
source flow/common/rc.tcl
set_dont_use $asap7_dont_use
set_routing_layers -signal $::env(PART_SIGNAL_LAYERS)

global_placement -timing_driven -density $::env(PART_PLACE_DENSITY)

# The timing-driven passes keep the buffers they add, which need supplies.
global_connect

estimate_parasitics -placement
report_stage $build/3_1_gpl_timing.rpt
write_db $build/3_1_gpl_raw.odb
