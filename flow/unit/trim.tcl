# Trim round on the top after its ECO, from the plan of flow/unit/trim_plan.py
# The top is routed afresh on the new guides, as in the ECO stage: routing
# with the old wires kept ended in a crash in the partition's ECO and at
# 835,442 markers in the top's first ECO (run record "Partition to GDS",
# run record "Timing ECO on the routed top").
source flow/backend/level.tcl
load_level $build/5_4_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc timing_name {name} {
  string map {\\ ""} $name
}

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
set swaps {}
proc faster_twin {name} {
  lappend ::swaps $name
}
set setup_checks {}
proc setup_check {pin adjust target} {
  lappend ::setup_checks $pin $adjust $target
}
source $::env(TRIM_PLAN)

# nets over the slew target on the ECO's extraction
# The ECO's routing left weak drivers on long nets, such as an INVx1 on
# about 170 um of part_rst_n[1] (510 ps at SS), and a BUFx24 on 115 scan
# enable pins of u_subbeat_west (338 ps). They are collected here, before
# the plan's edits change the netlist, and repaired below.
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_4_eco.spef
}
set_max_transition $::env(LEVEL_SLEW_TARGET) [current_design]
report_check_types -max_slew -violators > $build/trim/slew_before.rpt
set report [open $build/trim/slew_before.rpt]
set slew_pins {}
foreach line [split [read $report] \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [string match ---* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
    error "trim: slew report line not understood: $line"
  }
  lappend slew_pins $pin
}
close $report
set slew_nets {}
foreach name $slew_pins {
  if {[string first / $name] < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  }
  if {[lsearch -exact $slew_nets [$net getName]] < 0} {
    lappend slew_nets [$net getName]
  }
}
puts "trim: [llength $slew_pins] pins over $::env(LEVEL_SLEW_TARGET) ps on [llength $slew_nets] nets"

# scan enable nets of many loads
# The round's own routing adds slew that the ECO's extraction does not show.
# A scan enable net of 111 loads behind a BUFx24 read 253.3 ps on the ECO's
# extraction and 335.5 ps at FF in sign-off after the round
# (run record "Rebuild for the partition outline, the south test pins and the merge keys"). Such nets are split whatever their slew reads here.
# Scan enable is timed only in shift, at 100 MHz, so the extra stage costs
# no functional path.
set enable_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $slew_nets [$net getName]] >= 0} {
    continue
  }
  set loads 0
  set enables 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
  }
  if {$loads > 90 && $enables >= 0.9 * $loads} {
    lappend slew_nets [$net getName]
    incr enable_nets
  }
}
puts "trim: $enable_nets scan enable nets of over 90 loads added"

# clock sinks over the clock slew target
# Sign-off allows 60 ps at the clock pins at TT. On the rebuilt top a
# long-wire buffer of the trunk drove five registers 120 to 145 um away
# (155.7 ps at SS), and feeders of the tree stage drove clock gates at up
# to 133 ps. Long clock wires read about the same at SS and TT, so sinks
# over 90 ps at SS are collected here and get a buffer below. The port
# registers' leaves read 80 to 90 ps at SS on the ECO's result, and in
# sign-off of the routed result they passed at TT.
set clock_slew_sinks {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DF|ICG)} [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set pin [get_pins [string map {\\ ""} [$inst getName]]/CLK]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 90.0} {
    lappend clock_slew_sinks [$inst getName]
  }
}
puts "trim: [llength $clock_slew_sinks] clock sinks over 90 ps at SS"

# faster twins on the setup paths that the plan leaves under its margin
# Same footprint, so nothing moves. The slack after the swaps is read on
# the ECO's extraction at the slow corner, and with the plan's own
# prediction of its clock moves and buffer edits added.
set swapped 0
foreach name $swaps {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    error "trim: $name ($master) has no faster twin to take"
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "trim: no SLVT twin of $master"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "trim: $swapped cells swapped to their SLVT twin"
foreach {name adjust target} $setup_checks {
  set slack [get_property [get_pins $name] slack_max]
  puts "trim: setup at $name after the swaps [format %.1f $slack] ps, predicted [format %.1f [expr {$slack + $adjust}]] ps after the round"
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# drive strength on the endpoints still under the plan's margin
# Where the twins leave an endpoint's slack, with the plan's predicted
# clock moves and buffer edits, under the plan's margin, each cell of its
# worst path tries the other drive strengths of its function at SLVT on
# the ECO's extraction. The change that gains the endpoint most stays, if
# hold through the cell keeps LEVEL_ECO_HOLD_MARGIN, until the endpoint
# meets the margin or no change gains 0.5 ps. The cells change size, so
# they are legalized below with the new ones.
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+?)x(p[0-9]+|[0-9]+(p[0-9]+)?f?)_ASAP7_75t_SL$} [$master getName] -> function]} {
      dict lappend families $function $master
    }
  }
}
proc hold_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [timing_name "[$inst getName]/[[$iterm getMTerm] getName]"]]
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
  }
  return $worst
}
set sized 0
foreach {name adjust target} $setup_checks {
  set end_pin [get_pins $name]
  for {set round 0} {$round < 20} {incr round} {
    set slack [get_property $end_pin slack_max]
    if {$slack + $adjust >= $target} {
      break
    }
    set path [lindex [find_timing_paths -to $end_pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set insts {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master] || [string match *hold* [$inst getName]]
          || ![regexp {^(.+?)x(p[0-9]+|[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $master -> function]
          || ![dict exists $families $function]} {
        continue
      }
      lappend insts $inst
    }
    set best ""
    set best_slack [expr {$slack + 0.5}]
    foreach inst $insts {
      set master [$inst getMaster]
      regexp {^(.+?)x(p[0-9]+|[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function
      foreach candidate [dict get $families $function] {
        if {$candidate eq $master} {
          continue
        }
        $inst swapMaster $candidate
        set trial [get_property $end_pin slack_max]
        set hold [hold_through $inst]
        $inst swapMaster $master
        if {$trial > $best_slack && $hold >= $::env(LEVEL_ECO_HOLD_MARGIN)} {
          set best [list $inst $candidate]
          set best_slack $trial
        }
      }
    }
    if {$best eq ""} {
      puts "trim: no drive strength gains 0.5 ps at $name, [format %.1f $slack] ps"
      break
    }
    lassign $best inst candidate
    puts "trim: [$inst getName] [[$inst getMaster] getName] to [$candidate getName], $name [format %.1f $slack] to [format %.1f $best_slack] ps"
    $inst swapMaster $candidate
    incr sized
  }
  set slack [get_property $end_pin slack_max]
  puts "trim: setup at $name [format %.1f $slack] ps on the ECO's extraction, predicted [format %.1f [expr {$slack + $adjust}]] ps after the round, margin $target ps"
}
puts "trim: $sized cells resized for setup"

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

# hold buffers at D, or on a short path's own pin where D lacks setup room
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

# South test nets
# Each south test net runs about 150 um between its pin or port buffer and
# the spine, over a lower partition on M7 or up a channel on M3 or M5, and
# most of its 30 to 50 fF is coupling to the next test wire on the adjacent
# track (scan_out[34]: 35 of 53 fF, 492 ps at the slow corner). A spacing
# of 0.16 um takes most of it out. With the rule on M7 alone, the inputs
# that ran up a channel on M3 kept their coupling (424.8 ps at SS,
# run record "Rebuild for the partition outline, the south test pins and the merge keys"). M1 and M2 keep the default, for pin access at the
# buffers. The unit's own test pins stand 0.256 um apart, so a wider space
# cannot be met at their pins, and a wider wire left RECTONLY markers on
# M7 (run record "Trim round on the top after its ECO"). M6 keeps the default too: there the rule left 23
# markers against the partitions' own M6 shapes that ten routing passes did
# not clear (run record "Rebuild for the partition outline, the south test pins and the merge keys").
proc south_edge {bterm} {
  expr {[[$bterm getBBox] yMin] == [[[ord::get_db_block] getDieArea] yMin]}
}
create_ndr -name south_test -spacing {M3 0.16 M4 0.16 M5 0.16 M7 0.16}
set south_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![south_edge $bterm]} {
    continue
  }
  lappend south_nets $net
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend south_nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
foreach net $south_nets {
  assign_ndr -ndr south_test -net [$net getName]
}
puts "trim: [llength $south_nets] south test nets on the spacing rule"

# slew repair
# A net with few loads gets a larger inverter or buffer as its driver, or
# else a BUFx12f halfway between the driver and its loads' centre: placed
# beside a BUFx16f that drove 177 um to one load, it left that load at
# 322.5 ps (run record "Rebuild for the partition outline, the south test pins and the merge keys"). A net with many loads gets a BUFx12f for
# each group of up to 24 loads, placed at the group's centre.
proc location_of {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}
set resized 0
set slew_buffers 0
foreach name $slew_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "trim: slew net $name was taken off by the plan"
    continue
  }
  if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $south_nets $net] >= 0} {
    puts "trim: slew on [$net getName] left to the spacing rule or the clock"
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "trim: slew net [$net getName] has no driver or no load"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]

  if {[llength $loads] + [llength [$net getBTerms]] <= 16} {
    if {[regexp {^(INV|BUF)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> kind size suffix]
        && (($kind eq "INV" && $size < 8) || ($kind eq "BUF" && $size < 12))} {
      set cell [expr {$kind eq "INV" ? "INVx8" : "BUFx12f"}]
      set twin [[ord::get_db] findMaster ${cell}_$suffix]
      if {$twin eq "NULL"} {
        error "trim: no ${cell}_$suffix for [$inst getName]"
      }
      $inst swapMaster $twin
      puts "trim: [$inst getName] $master to ${cell}_$suffix"
      incr resized
    } else {
      lassign [location_of $inst] driver_x driver_y
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $loads {
        lassign [location_of $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $loads]
      set location [list [expr {($driver_x + $sum_x / $count) / 2}] [expr {($driver_y + $sum_y / $count) / 2}]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [timing_name [$net getName]]] \
        -location $location -buffer_name trim_slew_$slew_buffers -net_name trim_slew_${slew_buffers}_net
      puts "trim: BUFx12f on the way from [$inst getName] ($master) at $location"
      incr slew_buffers
    }
    continue
  }

  set ordered [lsort -real -index 0 [lmap iterm $loads {
    list [lindex [location_of $iterm] 0] $iterm
  }]]
  for {set first 0} {$first < [llength $ordered]} {incr first 24} {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [lrange $ordered $first [expr {$first + 23}]] {
      set iterm [lindex $entry 1]
      lassign [location_of $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [timing_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name trim_slew_$slew_buffers -net_name trim_slew_${slew_buffers}_net
    incr slew_buffers
  }
  puts "trim: [$net getName] with [llength $loads] loads split by BUFx12f groups"
}
puts "trim: $resized drivers resized, $slew_buffers slew buffers"

# clock slew repair
# The sinks over the target on one net get a BUFx16f at their centre, of
# the threshold voltage of the net's driver. They arrive a buffer's delay
# later, less what the sharper edge gains, which the plan above has not
# counted.
set clock_groups [dict create]
foreach name $clock_slew_sinks {
  set iterm [[$block findInst $name] findITerm CLK]
  dict lappend clock_groups [[$iterm getNet] getName] $iterm
}
set clock_slew_buffers 0
dict for {name iterms} $clock_groups {
  set net [$block findNet $name]
  set suffix L
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      regexp {_ASAP7_75t_(\w+)$} [[[$iterm getInst] getMaster] getName] -> suffix
    }
  }
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [get_pins [timing_name "[[$iterm getInst] getName]/CLK"]]
  }
  set count [llength $pins]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$suffix -load_pins $pins \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name trim_clock_slew_$clock_slew_buffers -net_name trim_clock_slew_${clock_slew_buffers}_net]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  puts "trim: BUFx16f_ASAP7_75t_$suffix for $count sinks on $name"
  incr clock_slew_buffers
}
puts "trim: $clock_slew_buffers clock slew buffers"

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

# A trial of the plan and the edits ends here with TRIM_TRIAL set, and
# writes no database of the stage.
if {[info exists ::env(TRIM_TRIAL)]} {
  report_stage $build/trim/trial_timing.rpt
  puts "trim: trial ends before detailed routing"
  exit
}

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

# The first routing stops after 12 passes. Markers that the spacing rule
# leaves in the channel along the west edge of u_part2 stayed through all
# 30 passes once, and another time stood at 26 after five passes of ten
# minutes each, so the second pass below takes them sooner.
detailed_route \
  -output_drc $build/5_5_trim_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 12 \
  -verbose 1

# second pass on the nets with markers
# The spacing rule can push a south test net into a detour that ends short
# of a partition's obstruction, as scan_out[12] did at the west edge of
# u_part2 with four markers that 30 passes kept (run record "Rebuild for the partition outline, the south test pins and the merge keys"). Such
# nets lose the rule and are routed again on the same guides.
set marker_lines {}
if {[file exists $build/5_5_trim_drc.rpt]} {
  set report [open $build/5_5_trim_drc.rpt]
  set marker_lines [split [read $report] \n]
  close $report
}
set marker_nets {}
foreach line $marker_lines {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $marker_nets $name] < 0} {
      lappend marker_nets $name
    }
  }
}
set rerouted 0
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  $net setNonDefaultRule NULL
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "trim: $name routed again without the spacing rule"
  incr rerouted
}
if {$rerouted > 0} {
  write_db $build/5_5_trim_first.odb
  detailed_route \
    -output_drc $build/5_5_trim_drc_second.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter 30 \
    -verbose 1
}
puts "trim: $rerouted nets with markers routed again"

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
