# Timing ECO on the routed top, from the plan of flow/unit/eco_plan.py
# 1. Clock delay stages ahead of the clock gates and registers at ports that
#    the tree clocks early, so that port registers sit near the mean arrival.
# 2. Hold buffers off failing setup paths where hold keeps its margin
#    without them.
# 3. Faster twins of the cells on paths that still miss setup.
# 4. Hold buffers at the endpoints that the plan finds short, at any corner
#    of any mode it read.
# 5. A placement gap beside the monitor keep-out.
# Cells that the ECO does not add are locked while the new ones are
# legalized. Detailed routing then starts afresh on all the guides: on the
# routed top, the router given the old wires and every net's guide stood at
# 835,442 markers halfway through its first pass (run record "Timing ECO on the routed top").
source flow/backend/level.tcl
load_level $build/5_3_slew.odb
set block [ord::get_db_block]

# plan
set clock_requests {}
set removals {}
set hold_requests {}
proc clock_stages {pin count} {
  lappend ::clock_requests $pin $count
}
proc remove_buffer {name} {
  lappend ::removals $name
}
proc hold_buffers {pin count} {
  lappend ::hold_requests $pin $count
}
set swaps {}
proc faster_twin {name} {
  lappend ::swaps $name
}
source $::env(ECO_PLAN)
puts "ECO: [expr {[llength $clock_requests] / 2}] clock pins to delay, [llength $removals] hold buffers to take off,\
  [expr {[llength $hold_requests] / 2}] hold endpoints"

remove_fillers
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental

# the centre of some pins' instances, in um
proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# 1. clock stages
# Each pin gets a chain of its own beside it. Chains shared by up to four
# pins, placed at their centre, moved the clocks of one block by 22 to 52 ps
# at SS for one stage in the first run of this stage (run record "Timing ECO on the routed top").
set clock_buffers 0
foreach {name count} $clock_requests {
  set pin [get_pins $name]
  set location [centre [list $pin]]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer eco_clock_$clock_buffers
    # insert_buffer appends a number to both names, so the buffer is found
    # from what it returns
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location $location -buffer_name $buffer -net_name ${buffer}_net]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    incr clock_buffers
  }
}
puts "ECO: $clock_buffers clock delay buffers"

# 2. hold buffers off failing setup paths
# remove_buffers refused these buffers (RSZ-0097) on the routed top, so a
# buffer is taken out by hand: its loads move to its input net.
foreach name $removals {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set out_net [[$inst findITerm Y] getNet]
  set in_net [[$inst findITerm A] getNet]
  if {[llength [$out_net getBTerms]] > 0 || [llength [$in_net getBTerms]] > 0} {
    error "ECO: $name is a port's own buffer"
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
}
puts "ECO: [llength $removals] hold buffers taken off"

# 3. faster twins on the paths still short of setup
set swapped 0
foreach name $swaps {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "ECO: no SLVT twin of $master"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "ECO: $swapped cells swapped to their SLVT twin"

# 4. hold buffers
set hold_count 0
foreach {name count} $hold_requests {
  set pin [get_pins $name]
  set location [centre [list $pin]]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer eco_hold_$hold_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    incr hold_count
  }
}
puts "ECO: $hold_count hold buffers"

# 5. a placement gap beside the monitor keep-out
# A cell that abuts the keep-out on the west or east has its M4 pin access
# a line end away from the obstruction: the driver of net4648, abutting it
# at (258.07, 192.78) um, kept one spacing marker through every routing run
# of the top. A 1 um placement blockage on both sides moves such cells out
# during legalization, and goes again after it: the tap cells that stand in
# it are fixed and fail check_placement while it is there.
set gap 1000
set freed [dict create]
set gaps {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M4"} {
    continue
  }
  foreach {x1 x2} [list [expr {[$box xMin] - $gap}] [$box xMin] [$box xMax] [expr {[$box xMax] + $gap}]] {
    lappend gaps [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]
          && [$inst getPlacementStatus] eq "PLACED"} {
        dict set freed [$inst getName] 1
      }
    }
  }
}
puts "ECO: [dict size $freed] cells leave the gap beside the keep-out"

# legalize the new cells around the locked rest
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && ![dict exists $freed [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(LEVEL_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $gaps {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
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

# timing on the new extraction, flow constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_4_eco.spef
}
report_stage $build/5_4_eco_timing.rpt
report_corners $build/5_4_eco_timing.rpt
