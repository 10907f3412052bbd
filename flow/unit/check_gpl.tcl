# Constraint and supply checks on the globally placed bm25_unit, chains stitched
source flow/common/asap7.tcl
source flow/common/check_supply.tcl
source flow/common/strict_sdc.tcl
set build $::env(UNIT_BUILD)
set_thread_count $::env(THREADS)

foreach lib [asap7_liberty SS] {
  read_liberty $lib
}
read_liberty $::env(UNIT_VIEWS)/bm25_part_slow.lib
read_liberty $asap7_sram_liberty
read_db $build/3_1_gpl_stitched.odb
read_sdc constraints/bm25_unit_flow.sdc

# every endpoint constrained, no loop, no unclocked register
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked paths"
}

# supply connections
check_supply {VDD VSS} -floorplanning
