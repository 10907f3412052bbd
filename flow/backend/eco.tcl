# Timing ECO on the routed database: hold and setup repair on extracted
# parasitics, then incremental routing of the nets that changed
# The hold margin here is larger than in the earlier stages, because the
# flat run with both levels reads a partition's hold paths a few ps worse.
source flow/backend/level.tcl
load_level $build/5_2_route.odb
set block [ord::get_db_block]

# extracted parasitics of the routed design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
report_stage $build/5_3_eco_before.rpt
report_corners $build/5_3_eco_before.rpt

# each net's pins and their places, to find the nets that the repair touches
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
set before [net_shapes]

# repair
remove_fillers
global_route -start_incremental
repair_timing -setup -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(LEVEL_ECO_HOLD_MARGIN)
global_connect
detailed_placement {*}$::env(LEVEL_DISPLACEMENT)
check_placement -verbose

set after [net_shapes]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}
puts "ECO: [llength $changed] nets changed"
global_route -end_incremental -guide_file $build/5_3_eco.guide

# The detailed router routes every net that has guides, over the wires
# already there, so only the changed nets keep theirs.
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
foreach net [$block getNets] {
  if {![dict exists $changed_set [$net getName]]} {
    $net clearGuides
  }
}

# fill again and route the changed nets
filler_placement $asap7_fill_cells
global_connect
check_placement -verbose
check_supply {VDD VSS}
detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1

write_db $build/5_3_eco.odb
