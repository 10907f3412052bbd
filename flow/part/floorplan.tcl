# bm25_part outline, rows and tracks
source flow/common/asap7.tcl
source flow/common/figures.tcl
source flow/common/strict_sdc.tcl
set build $::env(PART_BUILD)
set_thread_count $::env(THREADS)

# views and netlist
read_lef $asap7_tech_lef
foreach lef $asap7_cell_lefs {
  read_lef $lef
}
read_lef $asap7_sram_lef
foreach lib [asap7_liberty SS] {
  read_liberty $lib
}
read_liberty $asap7_sram_liberty
read_verilog $build/1_synth.v
link_design bm25_part
read_sdc constraints/bm25_part_flow.sdc

# ABC's buffers go, so that repair buffers the placed nets itself
remove_buffers

# areas from the netlist
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# area after scan insertion, hold repair and growth to routing
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set placed_area [expr {($cell_area + $scan_area + $::env(PART_HOLD_AREA)) * (1.0 + $::env(PART_ROUTING_GROWTH))}]
set core_area [expr {($macro_area + $placed_area) / $::env(PART_UTILIZATION)}]

# The block's width and height are chosen so that the unit, two rows of
# these blocks around the spine, gets the unit's aspect ratio. With a core
# of w x h and a core margin m, the unit's figures give
#   columns (w + 2m) + (columns - 1) channel + 2 margin
#     = ratio (rows (h + 2m) + spine + 2 margin)
# and with w h = core_area this is a quadratic in h.
set figures [read_figures flow/common/floorplan.toml]
dict with figures {
  set margin $::env(PART_CORE_MARGIN)
  set fixed [expr {$partition_columns * 2 * $margin + ($partition_columns - 1) * $partition_channel + 2 * $top_margin
                   - $top_aspect_ratio * ($partition_rows * 2 * $margin + $spine_height + 2 * $top_margin)}]
  set a [expr {$top_aspect_ratio * $partition_rows}]
  set h [expr {($fixed + sqrt($fixed * $fixed + 4 * $a * $partition_columns * $core_area)) / (2 * $a)}]
  set w [expr {$core_area / $h}]
}

# snap the core to the site and row grid
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil($w / $site_width) * $site_width}]
set core_height [expr {ceil($h / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $asap7_dir/openRoad/make_tracks.tcl

# outline report
set report [open $build/2_1_outline.rpt w]
puts $report "bm25_part outline, from flow/part/floorplan.tcl"
puts $report [format "synthesized cell area   %9.1f um2 (%d cells)" $cell_area [llength [$block getInsts]]]
puts $report [format "scan flop growth        %9.1f um2 (%d flops)" $scan_area $flops]
puts $report [format "hold buffers            %9.1f um2" $::env(PART_HOLD_AREA)]
puts $report [format "growth to routing       %9.1f %%" [expr {100 * $::env(PART_ROUTING_GROWTH)}]]
puts $report [format "cell area at routing    %9.1f um2" $placed_area]
puts $report [format "macro area              %9.1f um2" $macro_area]
puts $report [format "core                    %9.3f x %.3f um" $core_width $core_height]
puts $report [format "die                     %9.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization now         %9.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "utilization at routing  %9.1f %%" [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $build/2_1_outline.odb
