# Trim round on the top after its ECO, from the plan of flow/unit/trim_plan.py
# The top is routed afresh on the new guides, as in the ECO stage: routing
# with the old wires kept ended in a crash in the partition's ECO and at
# 835,442 markers in the top's first ECO (runs/part_route.rst,
# runs/unit_eco.rst).
source flow/backend/level.tcl
load_level $build/5_4_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# plan
set clock_requests {}
set removals {}
set resizes {}
set hold_requests {}
proc clock_stages {pin count} {
  lappend ::clock_requests $pin $count
}
proc remove_buffer {name} {
  lappend ::removals $name
}
proc resize_buffer {name} {
  lappend ::resizes $name
}
proc hold_buffers {pin count} {
  lappend ::hold_requests $pin $count
}
source $::env(TRIM_PLAN)

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# clock stages, one BUFx2 beside each pin
set clock_buffers 0
foreach {name count} $clock_requests {
  set pin [get_pins $name]
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set stage 0} {$stage < $count} {incr stage} {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location $location -buffer_name trim_clock_$clock_buffers -net_name trim_clock_${clock_buffers}_net]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    incr clock_buffers
  }
}
puts "trim: $clock_buffers clock delay buffers"

# hold buffers off, their loads onto the input net
foreach name $removals {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set out_net [[$inst findITerm Y] getNet]
  set in_net [[$inst findITerm A] getNet]
  if {[llength [$out_net getBTerms]] > 0} {
    error "trim: $name drives a port"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
puts "trim: [llength $removals] hold buffers taken off"

# larger hold buffers, same threshold voltage
proc resize {inst cell} {
  set master [[$inst getMaster] getName]
  regsub {^BUFx[0-9]+f?_} $master "${cell}_" name
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} {
    error "trim: no $name for [$inst getName]"
  }
  $inst swapMaster $twin
}
foreach name $resizes {
  resize [sta::sta_to_db_inst [get_cells $name]] BUFx4f
}
puts "trim: [llength $resizes] hold buffers resized"

# hold buffers where the clock stages take hold away
set hold_count 0
foreach {name count} $hold_requests {
  set pin [get_pins $name]
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set stage 0} {$stage < $count} {incr stage} {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location $location -buffer_name trim_hold_$hold_count -net_name trim_hold_${hold_count}_net]]
    incr hold_count
  }
}
puts "trim: $hold_count hold buffers"

# legalize the new and resized cells around the locked rest
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(LEVEL_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -guide_file $build/5_5_trim.guide

set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "trim: wires of $wires nets taken off for detailed routing"

filler_placement $asap7_fill_cells
global_connect
check_placement -verbose
check_supply {VDD VSS}
detailed_route \
  -output_drc $build/5_5_trim_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 30 \
  -verbose 1

write_db $build/5_5_trim.odb

# timing on the new extraction, flow constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_5_trim.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_5_trim.spef
}
report_stage $build/5_5_trim_timing.rpt
report_corners $build/5_5_trim_timing.rpt
