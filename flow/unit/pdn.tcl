# bm25_unit taps and power grid
source flow/common/asap7.tcl
source flow/common/check_supply.tcl
set build $::env(UNIT_BUILD)
set_thread_count $::env(THREADS)

read_db $build/2_5_scan.odb

# taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh and cell grid
# M9 carries the supply from a bump array of 50 um pitch in each rail, VDD
# and VSS columns alternating every 25 um, with a 16 um strap (the pad width)
# under each column. M9 is 0.4 ohm a square, so a 1.6 um strap between two
# bumps of its column drops more than the rest of the grid together.
# The west VSS column is 2 um from the core edge and gets a 4 um strap on the
# same centre, so the bump points stay where they are.
# The top's own cells take M1 and M2 rails with M5 and M6 straps, and M6
# reaches M9 by via stacks through M7 and M8, so M7 stays free for signals.
set bump_pitch $::env(UNIT_BUMP_PITCH)
set bump_strap 16.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width $bump_strap -spacing [expr {$bump_pitch / 2.0 - $bump_strap}] \
  -pitch $bump_pitch -offset [expr {$bump_pitch / 2.0 + 2.0}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -nets VSS -width 4.0 -pitch $bump_pitch -offset 2.0 -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.078

# Partitions
# Their supply pins are the M6 straps. Sign-off puts a partition's whole
# current into those straps at the centre of the pins, and 0.29 um of M6 is
# 1.3 ohm per um, so two pairs of M7 straps within 1.2 um of that centre
# join every pin strap of both nets there. The south test nets cross the
# partitions on M7 further west. M8 at the layer's widest (2 um) and closest spacing takes
# the current across to the M9 bump straps. M8 stays off the spine and
# channels, where it would run along the top's own M6 straps and leave
# pdngen no layer to join them to.
set part_pins [[[[ord::get_db] findMaster bm25_part] findMTerm VSS] getBBox]
set part_centre [expr {([$part_pins xMin] + [$part_pins xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bm25_part -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 \
  -offset [expr {$part_centre - 1.2}] -number_of_straps 2 -starts_with GROUND
add_pdn_stripe -grid partitions -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

pdngen

# supply connections
check_supply {VDD VSS}

write_db $build/2_floorplan.odb
