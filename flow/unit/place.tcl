# bm25_unit repair and detailed placement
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
read_db $build/3_1_gpl.odb
read_sdc constraints/bm25_unit_flow.sdc
source flow/common/rc.tcl
set_dont_use $asap7_dont_use
set_routing_layers -signal $::env(UNIT_SIGNAL_LAYERS)

# The spine regions guide global placement only. Repair buffers join no
# group, and the regions cover the spine, so legalization would have to
# push every new buffer out of the spine.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source flow/unit/gate_split.tcl
split_clock_gates $::env(UNIT_GATE_GROUP)

# one tie cell at every constant pin
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# port buffers and electrical repair
# The partition views give their pins no slew limit, so the kit's 320 ps
# is set on the whole design, or long nets into the partitions stay unbuffered.
buffer_ports

# South port buffers
# The short rows in the south margin are for the south inputs' own buffers.
# A region over them with only those buffers in its group keeps every other
# cell out, which the legalizer would otherwise bring down from above the
# lower partitions (a synchronizer and two inverters, in a trial on the
# routed top's netlist). Each of these buffers drives about 150 um of M7 to
# the spine. The placement estimate left them all at BUFx2, which drove up
# to 625 ps of slew once routed (run record "Rebuild for the partition outline, the south test pins and the merge keys"), so they start at
# BUFx12f. An output's buffer stays in the spine, where it drives the wire
# to its pin, as BUFx6f: at BUFx3 two of them were just over the slew
# limit (run record "Trim round on the top after its ECO"). clk has no port buffer.
set region [odb::dbRegion_create $block south_inputs]
$region setRegionType EXCLUSIVE
foreach row [$block getRows] {
  if {[string match *_south* [$row getName]]} {
    set box [$row getBBox]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set group [odb::dbGroup_create $region south_inputs]
set input_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set output_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set die_south [[$block getDieArea] yMin]
set outputs 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getBBox] yMin] > $die_south || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      $inst swapMaster $input_buffer
      $group addInst $inst
    } else {
      $inst swapMaster $output_buffer
      incr outputs
    }
  }
}
if {[llength [$group getInsts]] == 0 || $outputs == 0} {
  error "south port buffers not found"
}
puts "south port buffers: [llength [$group getInsts]] inputs in the margin, $outputs outputs"

set_max_transition 320 [current_design]
estimate_parasitics -placement
repair_design

# setup repair at the slow corner
# Buffer removal is left out, because it leaves long spine nets unbuffered.
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_design

# legal placement
# There are rows only in the spine. Repair puts some buffers of long nets
# over the partitions, and the buffers of the south test pins start at the
# die's edge, up to 130 um below the spine.
detailed_placement -max_displacement {80 150}

# slews that legalization moved out of bounds
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {80 150}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $build/3_place_timing.rpt
write_db $build/3_place.odb
