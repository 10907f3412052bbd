# Timing ECO on the routed top, on extracted parasitics
# 1. Hold buffers come off the setup-failing paths where hold at both
#    corners keeps its margin without them.
# 2. Setup repair by sizing and Vt swap only.
# 3. Hold repair with buffers.
# Cells that the ECO does not touch are locked while the new and resized
# ones are legalized. Global routing then routes the changed nets again.
# Detailed routing starts afresh on all the guides: on the routed top of
# runs/unit_final.rst, the router given the old wires and every net's guide
# stood at 835,442 markers halfway through its first pass (as on the
# partition in runs/part_route.rst), so every signal wire is taken off first.
source flow/backend/level.tcl
load_level $build/5_3_slew.odb
set block [ord::get_db_block]
set margin $::env(LEVEL_ECO_HOLD_MARGIN)

proc extract_all {name} {
  global asap7_dir build
  extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}
define_process_corner -ext_model_index 0 X
extract_all 5_4_eco_before
report_stage $build/5_4_eco_before.rpt
report_corners $build/5_4_eco_before.rpt

# each net's pins and their places, and each cell's master and place
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

remove_fillers
set shapes_before [net_shapes]
set masters_before [cell_masters]
global_route -start_incremental

# 1. hold buffers off setup-failing paths
# The flow's hold repair works at the fast corner, where the clocks of some
# port registers arrive up to 67 ps after the register that the port delays
# count from, and at the slow corner 60 ps before it (runs/unit_final.rst):
# a buffer that mends hold there costs setup here. A buffer goes when the
# worst hold slack through its output, less its own delay, stays above the
# margin at both corners.
# Hold slack on the worst hold path through a buffer, less the buffer's
# delay on that path; no path leaves all the room there is.
proc hold_room {in_pin out_pin scene} {
  set paths [find_timing_paths -path_delay min -through $out_pin -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  set path [lindex $paths 0]
  set times [dict create]
  foreach point [get_property $path points] {
    dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set in_name [get_full_name $in_pin]
  set out_name [get_full_name $out_pin]
  if {![dict exists $times $in_name] || ![dict exists $times $out_name]} {
    error "ECO: the hold path through $out_name does not pass $in_name"
  }
  return [expr {[get_property $path slack] - ([dict get $times $out_name] - [dict get $times $in_name])}]
}
# remove_buffers refused these buffers (RSZ-0097) in a trial on the routed
# top, so a buffer is taken out by hand: its loads move to its input net.
# A buffer on a port's own net stays: in the first run of this stage,
# taking those out left 11 input ports meeting logic with no buffer between,
# which sign-off's electrical check fails (runs/unit_eco.rst). This guard
# was added after that run and has not run yet.
proc remove_hold_buffer {inst} {
  set out_net [[$inst findITerm Y] getNet]
  set in_net [[$inst findITerm A] getNet]
  if {$out_net eq "NULL" || $in_net eq "NULL" || [llength [$out_net getBTerms]] > 0
      || [llength [$in_net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}
set removed 0
set examined [dict create]
foreach round {1 2 3 4} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      if {[string match *hold* [lindex [split $inst_name /] end]] && [get_property $pin direction] eq "output"
          && ![dict exists $examined $inst_name]} {
        dict set examined $inst_name 1
        lappend candidates $inst_name
      }
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  set taken 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set in_pin [get_pins $name/A]
    set out_pin [get_pins $name/Y]
    set keep 0
    foreach scene {fast slow} {
      if {[hold_room $in_pin $out_pin $scene] < $margin} {
        set keep 1
      }
    }
    if {$keep} {
      continue
    }
    if {![remove_hold_buffer $inst]} {
      continue
    }
    incr removed
    incr taken
  }
  puts "ECO round $round: $taken of [llength $candidates] hold buffers removed from setup-failing paths"
}
puts "ECO: $removed hold buffers removed"

# 2. setup by sizing, 3. hold by buffers
repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp
repair_timing -hold -hold_margin $margin

# legalize the new and resized cells around the locked rest
set masters_after [cell_masters]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set new 0
set resized 0
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    incr new
  } elseif {[dict get $masters_before $name] ne $master} {
    incr resized
  }
}
puts "ECO: $new new cells, $resized resized, [llength $locked] locked"
detailed_placement {*}$::env(LEVEL_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed or moved
set shapes_after [net_shapes]
set changed 0
dict for {name pins} $shapes_after {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: $changed nets changed"
global_route -end_incremental -guide_file $build/5_4_eco.guide

set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "ECO: wires of $wires nets taken off for detailed routing"

filler_placement $asap7_fill_cells
global_connect
check_placement -verbose
check_supply {VDD VSS}
# as in the routing stage (flow/unit/detail_route.tcl)
detailed_route \
  -output_drc $build/5_4_eco_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 30 \
  -verbose 1

write_db $build/5_4_eco.odb

# timing on the new extraction
extract_all 5_4_eco_after
report_stage $build/5_4_eco_timing.rpt
report_corners $build/5_4_eco_timing.rpt
