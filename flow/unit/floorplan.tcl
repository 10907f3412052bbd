# bm25_unit outline, spine, rows and tracks
source flow/common/asap7.tcl
source flow/common/figures.tcl
source flow/common/strict_sdc.tcl
set build $::env(UNIT_BUILD)
set views $::env(UNIT_VIEWS)
set_thread_count $::env(THREADS)

# views and netlist
read_lef $asap7_tech_lef
foreach lef $asap7_cell_lefs {
  read_lef $lef
}
read_lef $asap7_sram_lef
read_lef $views/bm25_part.lef
foreach lib [asap7_liberty SS] {
  read_liberty $lib
}
read_liberty $views/bm25_part_slow.lib
read_liberty $asap7_sram_liberty
read_verilog $build/1_synth.v
link_design bm25_unit
read_sdc constraints/bm25_unit_flow.sdc

# ABC's buffers go, so that repair buffers the placed nets itself
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set part [$db findMaster bm25_part]
set part_width [expr {double([$part getWidth]) / $dbu}]
set part_height [expr {double([$part getHeight]) / $dbu}]
set figures [read_figures flow/common/floorplan.toml]

# partition pins by port, with their x range on the master
proc port_pins {master port} {
  global dbu
  set count 0
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {$name ne $port && ![string match "$port\\\[*" $name]} continue
    incr count
    set box [$mterm getBBox]
    set low [expr {min($low, double([$box xMin]) / $dbu)}]
    set high [expr {max($high, double([$box xMax]) / $dbu)}]
  }
  if {$count == 0} {
    error "bm25_part has no port $port"
  }
  return [list $count $low $high]
}

foreach port {post_valid post_cfg post_mask post_data post_idf post_credit part_ack
              res_valid res_last res_score res_index res_ready mbist_done mbist_fail} {
  lassign [port_pins $part $port] width($port) low($port) high($port)
}

# Width and keep-out
# The keep-out's x range is fixed by the width alone, which follows from the
# partition's abstract and the shared margins and channels.
dict with figures {
  set die_width [expr {2 * $top_margin + $partition_columns * $part_width + ($partition_columns - 1) * $partition_channel}]
  set keepout [expr {$keepout_size + 2 * $keepout_halo}]
  set keepout_x [expr {$keepout_x_fraction * $die_width}]
  set keepout_column [expr {int(($keepout_x - $top_margin) / ($part_width + $partition_channel))}]
  set columns $partition_columns
  set rows $partition_rows
}

# Wires that pass the keep-out
# Each sub-beat copy feeds half of the columns. The east copy's bus passes
# the keep-out, and so does the bus of the keep-out's own column when that
# column is fed from the other side of it. Credits and acknowledgements run
# back to the router at the west end, results forward to the root at the
# east end, and BIST status of the columns west of the keep-out to the root.
set keepout_left [expr {$keepout_x - $keepout / 2}]
set column_left [expr {[dict get $figures top_margin] + $keepout_column * ($part_width + [dict get $figures partition_channel])}]
set post_pins_east [expr {$column_left + $low(post_data) > $keepout_left}]
set test_pins_west [expr {$column_left + $high(mbist_fail) < $keepout_left}]
set fed_from_west [expr {$keepout_column < $columns / 2}]

set shared [expr {$width(post_data) + $width(post_idf) + $width(post_valid) + $width(post_cfg)}]
set column_bus [expr {$shared + $rows * $width(post_mask)}]
set east_bus [expr {$shared + ($columns / 2) * $rows * $width(post_mask)}]
set own_bus [expr {$fed_from_west == $post_pins_east ? $column_bus : 0}]

set columns_east [expr {$columns - $keepout_column - ($post_pins_east ? 0 : 1)}]
set returns [expr {$columns_east * $rows * ($width(post_credit) + $width(part_ack))}]

# One merge entry passes it on the way to the root: the score, the shard
# index with the partition number, the last flag, its valid and two credit
# wires back.
set part_bits [expr {int(ceil(log($columns * $rows) / log(2)))}]
set results [expr {$width(res_score) + $width(res_index) + $part_bits + $width(res_last) + $width(res_valid) + 2}]

set columns_west [expr {$keepout_column + ($test_pins_west ? 1 : 0)}]
set bist [expr {$columns_west * $rows * ($width(mbist_done) + $width(mbist_fail))}]

set crossing [expr {$east_bus + $own_bus + $returns + $results + $bist + $::env(UNIT_CONTROL_WIRES)}]

# Spine height
# The wires split over the strips above and below the keep-out on the
# horizontal layers M4 and M6. M2 is left to the spine's own cells, and
# only part of each layer is counted, for the power straps and vias.
set tracks_per_um 0.0
foreach name {M4 M6} {
  set layer [[$db getTech] findLayer $name]
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
}
set usable_per_um [expr {$tracks_per_um * $::env(UNIT_TRACK_USE)}]
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set strip [expr {ceil($crossing / 2.0 / $usable_per_um / $row_height) * $row_height}]
set spine [expr {$keepout + 2 * $strip}]

# Outline
# Partition origins keep to the sites and to the M5 tracks of their pins
# (0.432 um), so die width and height round up to that grid and the rows.
set x_grid 0.432
dict with figures {
  set die_width [expr {ceil($die_width / $x_grid) * $x_grid}]
  set die_height [expr {2 * $top_margin + $partition_rows * $part_height + $spine}]
  set die_height [expr {ceil($die_height / $row_height) * $row_height}]
  set spine_bottom [expr {$top_margin + $part_height}]
  set spine_top [expr {$spine_bottom + $spine}]
  set keepout_y [expr {($spine_bottom + $spine_top) / 2}]
}
set core_margin [expr {ceil($::env(UNIT_CORE_MARGIN) / $row_height) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $asap7_dir/openRoad/make_tracks.tcl

# derived figures for the later floorplan scripts
set derived [open $build/floorplan.toml w]
puts $derived "# Unit floorplan figures in um, written by flow/unit/floorplan.tcl"
foreach name {die_width die_height part_width part_height spine_bottom spine_top keepout_x keepout_y keepout keepout_column x_grid} {
  puts $derived [format "%s = %.4f" $name [set $name]]
}
close $derived

# outline report
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set spine_area [expr {($die_width - 2 * $core_margin) * $spine - $keepout * $keepout}]
set report [open $build/2_1_outline.rpt w]
puts $report [format "partition abstract        %9.3f x %.3f um" $part_width $part_height]
puts $report [format "keep-out with halo        %9.3f um square at x = %.3f um, over column %d" $keepout $keepout_x $keepout_column]
puts $report [format "east sub-beat bus         %9d wires" $east_bus]
puts $report [format "keep-out column's bus     %9d wires" $own_bus]
puts $report [format "credits and acks          %9d wires" $returns]
puts $report [format "merge results             %9d wires" $results]
puts $report [format "BIST status               %9d wires" $bist]
puts $report [format "control                   %9d wires" $::env(UNIT_CONTROL_WIRES)]
puts $report [format "past the keep-out         %9d wires" $crossing]
puts $report [format "M4 and M6 tracks          %9.2f a um, %.2f usable" $tracks_per_um $usable_per_um]
puts $report [format "strip each side           %9.3f um" $strip]
puts $report [format "spine                     %9.3f um (shared figure %.1f um)" $spine [dict get $figures spine_height]]
puts $report [format "die                       %9.3f x %.3f um, ratio %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "top cell area             %9.1f um2, %.1f %% of the spine" $cell_area [expr {100 * $cell_area / $spine_area}]]
close $report
puts [read [open $build/2_1_outline.rpt]]

write_db $build/2_1_outline.odb
