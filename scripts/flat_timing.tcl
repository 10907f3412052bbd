# Flat timing of bm25_unit with its eight partitions (sta -no_init -exit scripts/flat_timing.tcl)
set out build/flat_timing
set modes {func shift bist}
set corners {slow SS fast FF}
set partitions 8
set sram_margin 25.0

# The flow's final netlists and extracted parasitics of both levels. The
# kit has one set of RC rules, so one SPEF a level serves both corners.
set unit_netlist build/bm25_unit/6_final.v
set part_netlist build/bm25_part/6_final.v
proc spef {level kit_corner} {
  return build/$level/6_final.spef
}

# inputs
set missing {}
if {![file isdirectory build/bm25_unit/lib]} {
  lappend missing build/bm25_unit/lib
}
foreach file [list $unit_netlist $part_netlist] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
foreach {corner kit_corner} $corners {
  foreach level {bm25_unit bm25_part} {
    if {![file exists [spef $level $kit_corner]]} {
      lappend missing [spef $level $kit_corner]
    }
  }
}
foreach mode $modes {
  if {![file exists constraints/bm25_unit_$mode.sdc]} {
    lappend missing constraints/bm25_unit_$mode.sdc
  }
}
if {[llength $missing]} {
  puts "flat_timing: FAIL, inputs missing (build both levels to GDS first):"
  foreach file $missing {
    puts "  $file"
  }
  exit 1
}

# Every mode and corner, each in an sta session of its own
# The modes differ in their SDC, and with one corner a session the fast
# corner's clock-to-output stays apart from the slow one's.
if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $out
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  set failed 0
  set summary [open $out/summary.txt w]
  foreach mode $modes {
    foreach {corner kit_corner} $corners {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      if {[catch {exec sta -no_init -no_splash -threads $threads -exit [info script] > $out/${mode}_$corner.log 2>@1}]} {
        set failed 1
      }
      set result [exec tail -1 $out/${mode}_$corner.log]
      puts $result
      puts $summary $result
    }
  }
  close $summary
  puts [expr {$failed ? "flat_timing: FAIL" : "flat_timing: PASS"}]
  exit $failed
}

# One mode at one corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit_corner [dict get $corners $corner]
set asap7_dir $::env(FLOW_HOME)/platforms/asap7
set ::env(LIB_DIR) build/bm25_unit/lib
source flow/common/asap7.tcl

# Clock gates
# The kit's ICG views put a when condition on the clock arc, under which
# OpenSTA passes no edge while SE is at 1, and the registers behind a gate
# would go untimed in shift. The sequential views are read from copies
# without it, as sign-off times those registers.
set views $out/lib_$kit_corner
file mkdir $views
foreach file [asap7_liberty $kit_corner] {
  if {[string match *_SEQ_* $file]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
      error "flat_timing: no clock gate condition in $file"
    }
    set file $views/${mode}_[file tail $file]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $file
}
read_liberty $asap7_sram_liberty
read_verilog $part_netlist
read_verilog $unit_netlist
link_design bm25_unit

read_spef [spef bm25_unit $kit_corner]
for {set index 0} {$index < $partitions} {incr index} {
  read_spef -path u_part$index [spef bm25_part $kit_corner]
}

# Port budgets
# The top's sign-off reads the partitions as macros, so its port delays
# count from the top register nearest the mean clock arrival of the top's
# own registers. Read flat, the partitions' registers would move that mean
# by about 19 ps (run record "Timing ECO on the routed top"), so the SDC is read with the same
# choice made among the top's registers only.
proc top_reference {clock} {
  set_propagated_clock [all_clocks]
  set own {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {![string match u_part* [get_full_name $pin]]} {
      dict set own $pin [lindex [dict values $corners] 0]
    }
  }
  if {[dict size $own] == 0} {
    error "flat_timing: no top register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
  set best ""
  dict for {pin time} $own {
    if {$best eq "" || abs($time - $mean) < $distance} {
      set best $pin
      set distance [expr {abs($time - $mean)}]
    }
  }
  puts [format "flat_timing: port budgets from %s, %.1f ps, mean of %d top registers %.1f ps" \
    [get_full_name $best] [expr {[dict get $own $best] * 1e12}] [dict size $own] [expr {$mean * 1e12}]]
  return [list -clock $clock -reference_pin $best]
}
file mkdir $out
set sdc $out/${mode}_$corner.sdc
set handle [open constraints/bm25_unit_$mode.sdc]
set text [read $handle]
close $handle
if {[regsub -all {\[at_mean_arrival clk\]} $text {[top_reference clk]} text] != 1} {
  error "flat_timing: constraints/bm25_unit_$mode.sdc does not name its port reference once"
}
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle

# The SDC counts port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set report $out/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# SRAM paths, into and out of every macro, collars included
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]]
set sram_slack 1e30
if {$mode eq "func"} {
  foreach side {-to -from} {
    set paths [find_timing_paths -path_delay max $side $sram_pins -group_path_count 1]
    foreach path $paths {
      set sram_slack [expr {min($sram_slack, [sta::time_sta_ui [$path slack]])}]
    }
  }
  report_checks -path_delay max -through $sram_pins -group_path_count 10 -digits 1 >> $report
}

set faults {}
if {$setup < 0} {
  lappend faults setup
}
if {$hold < 0} {
  lappend faults hold
}
if {$mode eq "func" && $sram_slack < $sram_margin} {
  lappend faults "SRAM paths under $sram_margin ps"
}
set sram_text [expr {$mode eq "func" ? [format " sram %.1f ps" $sram_slack] : ""}]
puts [format "flat_timing %s %s: setup %.1f ps, hold %.1f ps%s, %s" $mode $corner $setup $hold $sram_text \
  [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "PASS"}]]
exit [expr {[llength $faults] ? 1 : 0}]
