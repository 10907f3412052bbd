# Slew repair on the routed database by threshold-voltage swap
# A swap to the SLVT twin keeps each cell's footprint and pins, so the
# routing stands as it is and only the GDS changes. The repair at global
# route left a few weak drivers on 60 to 75 um nets that extraction reads
# over the limit (run record "Partition tree with SRAM clock buffers"). The swaps are written to a list,
# and flow/backend/slew_apply.tcl makes them on a fresh copy of the routed
# database, because extraction drops the router's patches from the one in
# memory.
source flow/backend/level.tcl
load_level $build/5_2_route.odb
set block [ord::get_db_block]

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_3_slew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_slew.spef
}
report_stage $build/5_3_slew_before.rpt
report_corners $build/5_3_slew_before.rpt

# The target lies below the library's 320 ps, since the extraction here and
# sign-off's can differ by a few ps.
set limit $::env(LEVEL_SLEW_TARGET)
set_max_transition $limit [current_design]

proc slew_violators {} {
  set path [file join $::build 5_3_slew_check.rpt]
  report_check_types -max_slew -violators > $path
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [string match ---* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "slew report line not understood: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc driver_of {pin_name} {
  # A name without a hierarchy separator is a port of the level, such as
  # an output whose load is the SDC's.
  if {[string first / $pin_name] < 0} {
    set bterm [[ord::get_db_block] findBTerm $pin_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no port $pin_name"
    }
    set db_net [$bterm getNet]
  } else {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "no pin $pin_name"
    }
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set swapped {}
set unfixed {}
foreach round {1 2 3} {
  set violators [slew_violators]
  puts "slew round $round: [llength $violators] pins over $limit ps"
  if {![llength $violators]} {
    break
  }
  set changed 0
  foreach pin $violators {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      dict set unfixed $pin "no cell driver"
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
      dict set unfixed $pin "driver [$driver getName] is $master"
      continue
    }
    set twin [[ord::get_db] findMaster ${base}SL]
    if {$twin eq "NULL"} {
      dict set unfixed $pin "no SLVT twin of $master"
      continue
    }
    $driver swapMaster $twin
    dict set swapped [$driver getName] "$master ${base}SL"
    incr changed
  }
  if {!$changed} {
    break
  }
}
set file [open $build/5_3_slew_swaps.txt w]
foreach {name change} $swapped {
  puts "swapped $name: $change"
  puts $file [list $name [lindex $change 1]]
}
close $file
foreach {pin reason} $unfixed {
  puts "not repaired $pin: $reason"
}
puts "slew swap: [dict size $swapped] drivers to SLVT, [llength [slew_violators]] pins still over $limit ps"

report_stage $build/5_3_slew_timing.rpt
report_corners $build/5_3_slew_timing.rpt
