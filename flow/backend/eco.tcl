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

remove_fillers
global_route -start_incremental

# SRAM clock pins on buffers of their own
# The tree hangs each SRAM clock pin on the nearest register leaf. With
# twenty flops on the same leaf the slew at typical reached 92 ps, over the
# kit's 60 ps clock-pin limit. Each SRAM pin moves to a new buffer of the
# leaf's size, driven from the leaf buffer's own input, so that the SRAM is
# still clocked at the depth of the flops.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set leaf_net [$clock_pin getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "SRAM [$inst getName] is not clocked from a buffer"
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set name [$inst getName]
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clkbuf_$name]
  set net [odb::dbNet_create $block sram_clknet_$name]
  $net setSigType CLOCK
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation [expr {$x - 3000}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  incr sram_buffers
}
if {$sram_buffers != $::env(LEVEL_SRAMS)} {
  error "expected $::env(LEVEL_SRAMS) SRAM clock buffers, made $sram_buffers"
}

# repair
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
