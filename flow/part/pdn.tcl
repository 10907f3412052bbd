# bm25_part taps and power grid
source flow/common/asap7.tcl
source flow/common/check_supply.tcl
set build $::env(PART_BUILD)
set_thread_count $::env(THREADS)

read_db $build/2_4_scan.odb

# taps and end caps
# The row halo is small so that a 6 um pin channel keeps 4 um of rows.
set halo $::env(PART_ROW_HALO)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 and M2 follow the rails, M5 and M6 straps cross the whole block at
# 5.4 um, and the M6 straps are the supply pins that the unit drops onto.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
# The macros' VDD and VSS rails run across them on M4, under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply connections
check_supply {VDD VSS}

write_db $build/2_floorplan.odb
