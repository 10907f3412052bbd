# Libraries, database and constraints of a level, at both corners
source flow/common/asap7.tcl
source flow/common/corners.tcl
source flow/common/check_supply.tcl
source flow/common/strict_sdc.tcl
source flow/common/report.tcl
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

proc load_level {database} {
  global asap7_dont_use
  read_corners
  if {[info exists ::env(LEVEL_VIEWS)] && $::env(LEVEL_VIEWS) ne ""} {
    foreach corner {slow fast} {
      read_liberty -corner $corner $::env(LEVEL_VIEWS)/bm25_part_$corner.lib
    }
  }
  read_db $database
  set ::clock_tree_built [expr {![string match *3_place* $database]}]
  read_sdc $::env(LEVEL_SDC)
  source flow/common/rc.tcl
  set_dont_use $asap7_dont_use
  set_routing_layers -signal $::env(LEVEL_SIGNAL_LAYERS) -clock $::env(LEVEL_CLOCK_LAYERS)
}

# worst setup and hold of each corner, appended to a stage report
proc report_corners {path} {
  foreach corner {slow fast} {
    set file [open $path a]
    puts $file "\ncorner $corner, setup then hold"
    close $file
    report_checks -path_delay max -scenes $corner -format slack_only >> $path
    report_checks -path_delay min -scenes $corner -format slack_only >> $path
  }
}
