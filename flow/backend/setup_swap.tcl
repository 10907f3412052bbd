# Setup repair by threshold-voltage swap on the routed database
# After the slew swaps, the cells of a path still short of LEVEL_SETUP_TARGET
# ps at the slow corner take their SLVT twins, the slowest stage first. A
# swap stays only while every hold path through the cell keeps
# LEVEL_ECO_HOLD_MARGIN. Like the slew swaps, these keep the routing, and
# they join the list that flow/backend/slew_apply.tcl makes.
source flow/backend/level.tcl
load_level $build/5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# slew swaps first
set swaps_file $build/5_3_slew_swaps.txt
set file [open $swaps_file]
set slew_swaps [split [string trim [read $file]] \n]
close $file
foreach line $slew_swaps {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  [$block findInst $name] swapMaster [$db findMaster $master_name]
}

# The swaps keep every wire, so the extraction of the slew stage stands.
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_slew.spef
}

proc hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
  }
  return $worst
}

# The launching register's own cell is left alone: its clock-to-output
# counts in every path it starts, hold paths too.
proc slowest_stage {end tried} {
  set best ""
  set best_delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {![$master isSequential] && ![string match ICG* [$master getName]]
          && [regexp {_ASAP7_75t_[RL]$} [$master getName]] && [$inst getName] ni $tried
          && $arrival - $previous > $best_delay} {
        set best $inst
        set best_delay [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  return $best
}

set target $::env(LEVEL_SETUP_TARGET)
set hold_margin $::env(LEVEL_ECO_HOLD_MARGIN)
set tried {}
set setup_swaps {}
for {set round 0} {$round < 200} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  # A path end goes stale once a cell changes, so its figures are read now.
  set end [lindex $ends 0]
  set end_name [get_full_name [get_property $end endpoint]]
  set end_slack [format %.2f [get_property $end slack]]
  set inst [slowest_stage $end $tried]
  if {$inst eq ""} {
    puts "setup swap: no cell left to swap on the path to $end_name, slack $end_slack ps"
    break
  }
  lappend tried [$inst getName]
  set master [$inst getMaster]
  regexp {^(.*_ASAP7_75t_)[RL]$} [$master getName] -> base
  set twin [$db findMaster ${base}SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  if {[hold_slack $inst] < $hold_margin} {
    $inst swapMaster $master
    puts "setup swap: [$inst getName] kept as [$master getName] for hold"
    continue
  }
  lappend setup_swaps [list [$inst getName] [$twin getName]]
  puts "setup swap: [$inst getName] [$master getName] to [$twin getName], path to $end_name at $end_slack ps before"
}

set file [open $swaps_file a]
foreach swap $setup_swaps {
  puts $file $swap
}
close $file
puts "setup swap: [llength $setup_swaps] cells to SLVT"

report_stage $build/5_3_setup_timing.rpt
report_corners $build/5_3_setup_timing.rpt
