# bm25_part repair and detailed placement
source flow/common/asap7.tcl
source flow/common/check_supply.tcl
source flow/common/strict_sdc.tcl
source flow/common/report.tcl
set build $::env(PART_BUILD)
set_thread_count $::env(THREADS)

foreach lib [asap7_liberty SS] {
  read_liberty $lib
}
read_liberty $asap7_sram_liberty
read_db $build/3_1_gpl.odb
read_sdc constraints/bm25_part_flow.sdc
source flow/common/rc.tcl
set_dont_use $asap7_dont_use
set_routing_layers -signal $::env(PART_SIGNAL_LAYERS)

# port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

# The paths as the RTL and synthesis left them, before sizing and Vt swaps
report_stage $build/3_2_repair_design_timing.rpt

# setup repair
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply {VDD VSS}

estimate_parasitics -placement
report_stage $build/3_place_timing.rpt
write_db $build/3_place.odb
