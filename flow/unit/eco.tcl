# Timing and slew ECO on the routed top, from the plan of flow/unit/eco_plan.py
# 1. Clock delay stages ahead of the clock gates and registers at ports that
#    the tree clocks early, so that port registers sit near the mean arrival.
# 2. Hold buffers off failing setup paths where hold keeps its margin
#    without them.
# 3. Hold buffers at the endpoints that the plan finds short, at any corner
#    of any mode it read.
# 4. Wider spacing on M7 for the south-edge port nets, which cross a lower
#    partition.
# Cells that the ECO does not add are locked while the new ones are
# legalized. Detailed routing then starts afresh on all the guides: on the
# routed top, the router given the old wires and every net's guide stood at
# 835,442 markers halfway through its first pass (runs/unit_eco.rst).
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
# Pins on one net with the same count share a chain of buffers.
# A chain drives four pins at most, so that its delay stays near the one
# that the plan counts on.
set chains [dict create]
foreach {name count} $clock_requests {
  set pin [get_pins $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  set part 0
  while {[dict exists $chains [list $net $count $part]] && [llength [dict get $chains [list $net $count $part]]] >= 4} {
    incr part
  }
  dict lappend chains [list $net $count $part] $pin
}
set clock_buffers 0
dict for {key pins} $chains {
  lassign $key net_name count part
  set location [centre $pins]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer eco_clock_$clock_buffers
    # insert_buffer appends a number to both names, so the buffer is found
    # from what it returns
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins \
      -location $location -buffer_name $buffer -net_name ${buffer}_net]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    incr clock_buffers
  }
}
puts "ECO: $clock_buffers clock delay buffers on [dict size $chains] nets"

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

# 3. hold buffers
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

# legalize the new cells around the locked rest
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(LEVEL_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -guide_file $build/5_4_eco.guide

# 4. south-edge port nets
# Each test port on the south edge drives about 150 um of M7 over a lower
# partition, and on adjacent tracks those wires couple 34 of their 46 fF to
# each other. Three pitches between them leave most of that out.
create_ndr -name south_ports -spacing {M7 0.16}
set dbu [$block getDbUnitsPerMicron]
set south 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] yMin] > 0} {
    continue
  }
  assign_ndr -ndr south_ports -net [$net getName]
  incr south
}
puts "ECO: $south south-edge port nets spaced on M7"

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
