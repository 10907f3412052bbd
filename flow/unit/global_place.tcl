# bm25_unit global placement
source flow/common/asap7.tcl
source flow/common/strict_sdc.tcl
source flow/common/report.tcl
set build $::env(UNIT_BUILD)
set_thread_count $::env(THREADS)

foreach lib [asap7_liberty SS] {
  read_liberty $lib
}
read_liberty $::env(UNIT_VIEWS)/bm25_part_slow.lib
read_liberty $asap7_sram_liberty
read_db $build/2_floorplan.odb
read_sdc constraints/bm25_unit_flow.sdc
source flow/common/rc.tcl
set_dont_use $asap7_dont_use
set_routing_layers -signal $::env(UNIT_SIGNAL_LAYERS)

global_placement -density $::env(UNIT_PLACE_DENSITY)

# monitor keep-out, from its M1 obstruction
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

estimate_parasitics -placement
report_stage $build/3_1_gpl_timing.rpt
write_db $build/3_1_gpl_raw.odb
