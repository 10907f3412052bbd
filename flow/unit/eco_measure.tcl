# Timing facts of the routed top for the ECO, one mode and corner a session
# Several corners in one session mix their clock latencies into the port
# delays' reference register: on the routed top, a slow and fast session
# read setup at -101.8 ps where the slow corner alone reads -56.9 ps. Each
# session here therefore loads one corner, as sign-off does, and the ECO
# plan (flow/unit/eco_plan.py) reads the tables of all of them.
source flow/common/asap7.tcl
set_thread_count $::env(THREADS)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set out [open $::env(ECO_TABLE) w]

# libraries
# The ICG views carry a when condition on their clock arcs, under which
# OpenSTA passes no clock edge with ENA at 1, and the registers behind such
# a gate would drop out of the mean clock arrival. The sequential views are
# read from copies without those conditions.
set lib_dir [file rootname $::env(ECO_TABLE)]_lib
file mkdir $lib_dir
foreach file [asap7_liberty $corner] {
  if {[string match *_SEQ_* $file]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} {
      error "no ICG clock condition found in $file"
    }
    set file $lib_dir/[file tail $file]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $file
}
read_liberty $asap7_sram_liberty
read_liberty $::env(LEVEL_VIEWS)/bm25_part_$view.lib
read_db $::env(ECO_DB)

# parasitics, then constraints
# The port delays count from the register nearest the mean clock arrival,
# which the SDC finds as it is read, so the parasitics come first. The
# divider is the one the SPEF names, as flat names hold slashes.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
read_spef $::env(ECO_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/bm25_unit_$mode.sdc

# clock arrival at every register, and the reference register
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
dict for {pin corners} $latencies {
  puts $out "arrival\t[get_full_name $pin]\t[format %.2f [expr {[lindex [dict values $corners] 0] * 1e12}]]"
}
foreach name [array names ::clock_arrival::chosen] {
  puts $out "reference\t[get_full_name $::clock_arrival::chosen($name)]"
}

# registers on port paths, found as sign-off describes them
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin_error port $port]]} {
    lappend inputs $port
  }
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && [$end is_check]} {
    puts $out "port_register\t[get_full_name [[$end target_clk_path] pin]]"
  }
}
set outputs {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    lappend outputs [$end pin]
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  puts $out "port_register\t[get_full_name $pin]"
}

# clock gate or leaf net ahead of each register
# A register behind a clock gate moves with the gate, through at most three
# buffers from the gate's output; any other register moves on its own.
proc clock_root {iterm} {
  set net [$iterm getNet]
  foreach level {1 2 3 4} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  set master [[$inst getMaster] getName]
  if {$clock eq "NULL" || [string match ICG* $master] || [$clock getNet] eq "NULL"} {
    continue
  }
  puts $out "gate\t[$inst getName]/CLK\t[clock_root $clock]\t[[$clock getNet] getName]"
}

# worst slack through every register and clock gate pin
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![string match SDF* $cell] && ![string match DFF* $cell] && ![string match ICG* $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    if {$name in {CLK GCLK}} {
      continue
    }
    puts $out "pin\t[get_full_name $pin]\t[format %.2f [get_property $pin slack_max]]\t[format %.2f [get_property $pin slack_min]]"
  }
}

# hold buffers: worst slack through each, its delay, whether it is a
# port's own buffer, its load count and its cell
foreach inst [get_cells -hierarchical *hold*] {
  if {![string match BUF* [get_property $inst ref_name]]} {
    continue
  }
  set name [get_full_name $inst]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  # a buffer on no timed path has no arrivals, and counts as no delay
  if {[catch {expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise],
                        [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}} delay]} {
    set delay 0.0
  }
  set at_port 0
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      set at_port 1
    }
  }
  set loads [expr {[llength [get_pins -of_objects [get_nets -of_objects $output]]] - 1}]
  puts $out "buffer\t$name\t[format %.2f [get_property $output slack_max]]\t[format %.2f [get_property $output slack_min]]\t[format %.2f $delay]\t$at_port\t$loads\t[get_property $inst ref_name]"
}

# hold buffers on the failing setup paths
foreach end [find_timing_paths -path_delay max -slack_max 10 -group_path_count 100000 -endpoint_path_count 1] {
  set buffers {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match *hold* [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
      lappend buffers [get_full_name $cell]
    }
  }
  puts $out "setup_path\t[get_full_name [get_property $end endpoint]]\t[format %.2f [get_property $end slack]]\t[join $buffers \t]"
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  puts $out "setup_cells\t[get_full_name [get_property $end endpoint]]\t[join $cells \t]"
}

# paths near failing, with their start points
foreach {side kind} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $side -slack_max 100 -group_path_count 400000 -endpoint_path_count 8] {
    set path [$end path]
    set start [get_full_name [get_property $end startpoint]]
    puts $out "$kind\t[get_full_name [get_property $end endpoint]]\t$start\t[format %.2f [get_property $end slack]]"
  }
}
puts $out "end"
close $out

# pins of the short hold paths, in a table of their own, for the trim
# round only
if {[info exists ::env(ECO_PATH_TABLE)]} {
  source flow/unit/path_pins.tcl
}
