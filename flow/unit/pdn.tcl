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
# and VSS columns alternating every 25 um. M9 is 0.4 ohm a square and the
# rules allow no M9 wider than 2 um, so each column is a group of five 2 um
# straps at 3.5 um pitch under its 16 um pad, 10 um of metal a column.
# pdngen drops a strap within 2 um of another strap of its own net unless
# the strap group is one command, so each group is one add_pdn_stripe.
# M7 is at most 640 nm wide across, so the M6 straps reach M9 by straps on
# each layer, not by stacked vias, whose M7 pads take the M9 strap's width:
# 0.544 um M7 pairs every 25 um and 2 um M8 pairs every 12 um, outside the
# partitions, where the partitions' own grid takes M7 and M8.
# Via arrays keep the deck's cut spacing: 0.078 um pitch from M6 to M8,
# 0.114 um from M8 to M9.
set bump_pitch $::env(UNIT_BUMP_PITCH)
set m9_width 2.0
set m9_pitch 3.5
set m9_count 5
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 25.0 -offset 3.0
# M8 pairs run only in the spine and the north and south margins, where
# they cross the M9 groups; in the partition rows the partitions' grid
# has M8 of its own.
set core [[ord::get_db_block] getCoreArea]
set row_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bm25_part"} {
    set box [$inst getBBox]
    lappend row_edges [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set row_edges [lsort -unique -real -index 0 $row_edges]
set band_south [expr {[$core yMin] / double($dbu)}]
set m8_pair 5.0
set m8_pitch 12.0
foreach edges [concat $row_edges [list [list [expr {[$core yMax] / double($dbu)}] 0]]] {
  lassign $edges band_north next_south
  set pairs [expr {int(($band_north - $band_south - 1.0 - $m8_pair) / $m8_pitch) + 1}]
  if {$pairs < 1} {
    error "no room for an M8 pair between $band_south and $band_north um"
  }
  set used [expr {($pairs - 1) * $m8_pitch + $m8_pair}]
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch \
    -offset [expr {($band_south + $band_north - $used) / 2.0 - [$core yMin] / double($dbu)}] \
    -number_of_straps $pairs
  set band_south $next_south
}
# The channels between partition columns are about 10 um wide, narrower
# than the M7 pitch, so each gets an M7 pair of its own down its middle,
# which joins its cells' M6 straps to the M8 straps of the spine and edges.
set column_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bm25_part"} {
    set box [$inst getBBox]
    lappend column_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set column_edges [lsort -unique -real -index 0 $column_edges]
for {set i 1} {$i < [llength $column_edges]} {incr i} {
  set west [lindex $column_edges [expr {$i - 1}] 1]
  set east [lindex $column_edges $i 0]
  if {$east - $west < 2.0} {
    error "partition columns $i and [expr {$i + 1}] leave no channel"
  }
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 12.5 \
    -offset [expr {($west + $east) / 2.0 - 0.672}] -number_of_straps 1
}
# Column centres every half pitch from a quarter pitch in, VDD first.
set half_group [expr {($m9_count - 1) * $m9_pitch / 2.0 + $m9_width / 2.0}]
set column 0
for {set centre [expr {$bump_pitch / 4.0}]} {$centre + $half_group < $die_width} \
    {set centre [expr {$centre + $bump_pitch / 2.0}]} {
  set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch - $m9_width}] \
    -offset [expr {$centre - $half_group}] -number_of_straps $m9_count
  incr column
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are the M6 straps. Sign-off puts a partition's whole
# current into those straps at the centre of the pins, and 0.29 um of M6 is
# 1.3 ohm per um, so two pairs of M7 straps within 1.2 um of that centre
# join every pin strap of both nets there. The south test nets cross the
# partitions on M7 further west. M8 at the layer's widest (2 um) and closest
# spacing takes the current across to the M9 strap groups.
set part_pins [[[[ord::get_db] findMaster bm25_part] findMTerm VSS] getBBox]
set part_centre [expr {([$part_pins xMin] + [$part_pins xMax]) / 2.0 / $dbu}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bm25_part -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 \
  -offset [expr {$part_centre - 1.2}] -number_of_straps 2 -starts_with GROUND
add_pdn_stripe -grid partitions -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

pdngen

# supply connections
check_supply {VDD VSS}

write_db $build/2_floorplan.odb
