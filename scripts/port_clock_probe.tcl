# Clock arrival of the partition's port registers, grouped by clock gate
#
# A probe, not a check: it reads the routed partition with the flow's own
# extraction (6_final.spef) at one corner and the view constraints
# (flow/unit/part_view.sdc, clock only), finds the registers behind each
# signal port through up to eight buffers, at their data pins only,
# and lists, for the clock gate or port that each register's clock comes
# from, the count and the least, mean and largest arrival in ps. Sign-off's
# port skew counts its own set of port registers with its own constraints,
# so its figures differ by some ps; the probe shows which branches are
# early or late against the mean of all registers, which it also prints.
#
#   LIB_DIR=build/bm25_part/lib PROBE_CORNER=SS \
#     openroad -no_init -no_splash -exit scripts/port_clock_probe.tcl
source flow/common/asap7.tcl
set_thread_count 2
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "SS"}]
set db [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "build/bm25_part/6_final.odb"}]
set spef [expr {[info exists ::env(PROBE_SPEF)] ? $::env(PROBE_SPEF) : "build/bm25_part/6_final.spef"}]
foreach file [asap7_liberty $corner] {
  read_liberty $file
}
read_liberty $asap7_sram_liberty
read_db $db
read_sdc flow/unit/part_view.sdc
read_spef $spef
set_propagated_clock [all_clocks]
# builds the timing graph before the arrivals are read
report_wns > /dev/null

proc registers_on {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
      # data pins only: the scan enable and scan input trees reach every flop
      if {[[$iterm getMTerm] getName] ni {SE SI}} {
        lappend found [$inst getName]/CLK
      }
    } elseif {$depth < 8 && ([string match BUF* $master] || [string match HB* $master])} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend found {*}[registers_on [$other getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# the clock gate, or else the port, at the root of a clock pin's branch
proc root_of {pin_name} {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      if {[$inst findITerm A] eq "NULL"} {
        error "port_clock_probe: clock of $pin_name from [$inst getName]"
      }
      return [root_of "[$inst getName]/A"]
    }
  }
  return clk
}

set groups [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  foreach name [registers_on [$bterm getNet] 0] {
    dict set groups [root_of $name] $name [get_property [get_pins $name] arrival_max_rise]
  }
}
if {[dict size $groups] == 0} {
  error "port_clock_probe: no port registers found"
}
set all {}
set rows {}
dict for {root members} $groups {
  set arrivals [lsort -real [dict values $members]]
  lappend all {*}$arrivals
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  lappend rows [list $root [llength $arrivals] [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}
set sum 0.0
foreach value $all {
  set sum [expr {$sum + $value}]
}
puts [format "port_clock_probe: %s, %d registers, arrival %.1f to %.1f ps, mean %.1f" \
  $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {$sum / [llength $all]}]]
# mean over every register, which sign-off's port skew counts from
set every 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
    set every [expr {$every + [get_property [get_pins "[string map {\\ ""} [$inst getName]]/CLK"] arrival_max_rise]}]
    incr count
  }
}
puts [format "port_clock_probe: %s, mean arrival of all %d registers %.1f ps" $corner $count [expr {$every / $count}]]
puts [format "%-60s %6s %8s %8s %8s" root registers least mean largest]
foreach row [lsort -real -index 2 $rows] {
  lassign $row root count least mean largest
  puts [format "%-60s %6d %8.1f %8.1f %8.1f" $root $count $least $mean $largest]
}
