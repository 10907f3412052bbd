# Pins of the short hold paths on the routed top, for the trim round
# Sourced by flow/unit/eco_measure.tcl, in its session of one mode and
# corner, where ECO_PATH_TABLE names the table to write. Where an
# endpoint's D pin lacks the setup room that a hold buffer there costs, the
# trim round delays the short path on a pin that only it runs through,
# such as its own input of the gate ahead of D (flow/unit/trim_plan.py).
# The plan needs the pins of each hold path under ECO_PATH_SLACK ps, start
# point first, up to four paths an endpoint, and the worst slack through
# every pin of the standard cells: setup from the slow table, hold from
# all of them.
set paths [open $::env(ECO_PATH_TABLE) w]
foreach end [find_timing_paths -path_delay min -slack_max $::env(ECO_PATH_SLACK) -group_path_count 1000000 -endpoint_path_count 4] {
  set pins {}
  # the first point is the start register's clock pin or the input port
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      lappend pins [get_full_name $pin]
    }
  }
  puts $paths "hold_path\t[get_full_name [get_property $end endpoint]]\t[get_full_name [get_property $end startpoint]]\t[format %.2f [get_property $end slack]]\t[join $pins \t]"
}
set count 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_* $cell] || [regexp {^(SDF|DFF|ICG)} $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    # a pin on no timed path, such as a tie cell's, reads infinite
    if {![string is double -strict $setup] || ![string is double -strict $hold]
        || abs($setup) > 1e6 || abs($hold) > 1e6} {
      continue
    }
    puts $paths "data_pin\t[get_full_name $pin]\t[get_property $pin direction]\t[format %.2f $setup]\t[format %.2f $hold]\t$cell"
    incr count
  }
}
if {$count == 0} {
  error "path pins: no standard cell pin on a timed path"
}
puts $paths "end"
close $paths
