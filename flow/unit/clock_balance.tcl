# Clock gates and leaf buffers re-hung to even out register arrivals
# The tree builder treats the unit's clock gates like macros with no
# insertion delay and balances their clock pins against the partitions'
# clk pins, whose views carry the partitions' own 323 ps. Every gated
# register then arrives a gate and a subtree later than the free ones
# (700 to 1000 ps against 600 to 800 in run record "Unit scan, clock tree and routing"). Here each
# clock gate, and each leaf buffer of the free registers, moves its clock
# input to a nearby net of the ungated tree whose arrival puts its
# registers where the partitions' port registers are.

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "no timing pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    error "no clock arrival at $name"
  }
  return $value
}

# registers below a clock net, through buffers and gates
proc registers_below {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers $iterm
    } elseif {[is_buffer $inst] || [is_gate $inst]} {
      set below [[output_of $inst] getNet]
      if {$below ne "NULL"} {
        lappend registers {*}[registers_below $below]
      }
    }
  }
  return $registers
}

proc registers_of {inst} {
  if {[is_register $inst]} {
    return [list [$inst findITerm CLK]]
  }
  return [registers_below [[output_of $inst] getNet]]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

# The ungated tree: nets reached from the clk port through buffers only,
# leaf nets aside. A movable sink is a register or a clock gate on an inner
# net, or a leaf buffer, one that drives no other buffer, with the
# registers and gates below it.
proc ungated_tree {} {
  set block [ord::get_db_block]
  set nets {}
  set movable {}
  set queue [list [$block findNet clk]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_gate $inst] || [is_register $inst]} {
        lappend movable $inst
      } elseif {[is_buffer $inst]} {
        set below [[output_of $inst] getNet]
        if {$below eq "NULL"} {
          continue
        }
        set leaf 1
        foreach load [$below getITerms] {
          if {![$load isOutputSignal] && [is_buffer [$load getInst]]} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend movable $inst
        } else {
          lappend queue $below
        }
      }
    }
  }
  return [list $nets $movable]
}

# buffers left without loads, from the leaves up
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_buffer $inst]} {
        continue
      }
      set net [[output_of $inst] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# the partitions' port registers, from their clk pins and the views
proc register_target {} {
  set file [open $::env(LEVEL_VIEWS)/bm25_part_slow.latency]
  set latency [string trim [read $file]]
  close $file
  set part_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bm25_part"} {
      lappend part_pins [arrival [$inst findITerm clk]]
    }
  }
  return [expr {[mean $part_pins] + $latency}]
}

# Registers that the stream ports reach through logic alone, which
# sign-off holds to 50 ps of their mean arrival
proc port_registers {} {
  set names [dict create]
  set inputs [get_ports {s_axis_* m_axis_tready}]
  set outputs [get_ports {s_axis_tready m_axis_t*}]
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL"} {
      dict set names [$db_inst getName] 1
    }
  }
  return $names
}

proc balance_clock_sinks {pass max_distance} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement

  set target [register_target]

  # The port registers' mean, for the log. Their sinks aim at the target
  # like every other, because with leaves of their own an aim at their own
  # mean drifted 120 ps behind the other registers.
  set ports [port_registers]
  set port_arrivals {}
  foreach name [dict keys $ports] {
    set inst [[ord::get_db_block] findInst $name]
    if {[is_register $inst]} {
      lappend port_arrivals [arrival [$inst findITerm CLK]]
    }
  }
  set port_target [mean $port_arrivals]

  lassign [ungated_tree] nets movable

  # each ungated net's driver and latest arrival at its loads, which
  # counts its wire
  set candidates {}
  foreach net $nets {
    set driver ""
    set latest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set latest [expr {max($latest, [arrival $iterm])}]
      }
    }
    if {$driver ne ""} {
      lappend candidates [list $net $driver $latest]
    }
  }

  # Worst first. A new sink's arrival is the net's latest plus about 0.3 ps
  # for each um from the driver, and a net takes at most two new sinks in a
  # pass and sixteen sinks in all, because each one slows the others.
  set order {}
  foreach inst $movable {
    set registers [registers_of $inst]
    if {[llength $registers]} {
      set late [expr {[mean [lmap iterm $registers {arrival $iterm}]] - $target}]
      lappend order [list $inst $late]
    }
  }
  set order [lsort -real -decreasing -index 1 [lmap item $order {
    list [lindex $item 0] [expr {abs([lindex $item 1])}] [lindex $item 1]
  }]]
  set added [dict create]
  set moves 0
  set spread {}
  foreach item $order {
    lassign $item inst size late
    lappend spread $late
    if {$size < 15.0} {
      continue
    }
    set input [clock_pin_of $inst]
    set wanted [expr {[arrival $input] - $late}]
    # A register's clock pin takes the new wire without a buffer, and at
    # 120 um it broke the 60 ps slew limit, so registers stay close.
    set reach [expr {[is_register $inst] ? $::env(UNIT_CLOCK_REGISTER_REACH) : $max_distance}]
    set best ""
    set best_error [expr {$size - 10.0}]
    foreach candidate $candidates {
      lassign $candidate net driver value
      if {$driver eq $inst || $net eq [$input getNet]} {
        continue
      }
      set wire [distance $driver $inst]
      if {$wire > $reach} {
        continue
      }
      set count [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
      if {$count >= 2 || [llength [$net getITerms]] > 16} {
        continue
      }
      set error [expr {abs($value + 0.3 * $wire - $wanted) + 0.2 * $wire}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      dict incr added $best
      incr moves
    }
  }
  set removed [remove_idle_buffers]
  set spread [lsort -real $spread]
  puts [format "clock balance pass %d: target %.1f ps, ports %.1f ps (%d), sinks %.1f to %.1f ps off, %d moved, %d buffers removed" \
    $pass $target $port_target [llength $port_arrivals] [lindex $spread 0] [lindex $spread end] $moves $removed]
}

# The register tree's root hung on the partitions' tree
# The builder starts the register tree at the clock's root, beside the
# partitions' tree, and where it balances the two, it delays the register
# tree behind a chain of about twenty buffers. Neither shares any buffer
# with the partitions' branches, so on-chip variation counts on the whole
# latency. The root is moved onto the partitions' tree where its registers
# arrive with the partitions' port registers, and any chain falls idle.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc share_trunk {} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement

  set block [ord::get_db_block]
  set root [net_driver [$block findNet clk_regs]]
  if {$root eq "" || ![is_buffer $root]} {
    error "no buffer drives clk_regs"
  }
  set input [clock_pin_of $root]
  set registers [registers_below [$block findNet clk_regs]]
  set late [expr {[mean [lmap iterm $registers {arrival $iterm}]] - [register_target]}]
  set wanted [expr {[arrival $input] - $late}]

  # the chain in front of the root: nets with one load, up to the first branch
  set chain {}
  set net [$input getNet]
  while {[llength [$net getITerms]] == 2 && [set driver [net_driver $net]] ne "" && [is_buffer $driver]} {
    lappend chain [$net getName]
    set net [[clock_pin_of $driver] getNet]
  }

  set best ""
  set best_error 1e9
  lassign [ungated_tree] nets movable
  foreach net $nets {
    if {[$net getName] in $chain || [$net getName] eq "clk_regs" || [string match *clk_regs* [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set latest 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set latest [expr {max($latest, [arrival $iterm])}]
      }
    }
    set wire [distance $driver $root]
    set error [expr {abs($latest + 0.3 * $wire - $wanted) + 0.2 * $wire}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no net of the partitions' tree for the register root"
  }
  $input disconnect
  $input connect $best
  set removed [remove_idle_buffers]
  puts [format "register tree root: %.1f ps wanted, on %s, %d chain buffers removed" $wanted [$best getName] $removed]
}

# Port registers on leaves of their own
# The tree builder clusters sinks by place alone, so one leaf clocks port
# registers and others together, and the balancing aims a leaf at one
# group only. At the top's tree stage the port registers then spread from
# 590 to 827 ps around a mean of 733 (run record "Top-level setup misses traced to RTL and synthesis"), and sign-off
# holds them to 50 ps of their mean. Here each clock gate whose registers
# are mostly port registers, and each port register hung straight on the
# tree, moves to a new leaf buffer that clocks only its own kind: gates
# with gates, registers with registers, in groups of at most `size` within
# `diameter` um. A new buffer hangs on the input net of the leaf that its
# first sink came from, so that the old leaf stays a leaf, and the
# balancing passes then aim it at the registers' target.
proc port_groups {sinks size diameter} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set units [[ord::get_db_block] getDefUnits]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {[llength $sinks] <= $size && max($width, $height) <= $diameter} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set groups [expr {int(ceil([llength $sorted] / double($size)))}]
  set split [expr {$groups > 1 ? ($groups / 2) * $size : [llength $sorted] / 2}]
  return [concat [port_groups [lrange $sorted 0 [expr {$split - 1}]] $size $diameter] \
                 [port_groups [lrange $sorted $split end] $size $diameter]]
}

proc port_clock_leaves {size diameter master_name} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set ports [port_registers]
  lassign [ungated_tree] nets movable
  set tree_nets $nets
  foreach inst $movable {
    if {[is_buffer $inst]} {
      lappend tree_nets [[output_of $inst] getNet]
    }
  }

  # port sinks straight on the tree, by kind
  set kinds [dict create gate {} register {}]
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[dict exists $ports [$inst getName]]} {
          dict lappend kinds register $iterm
        }
      } elseif {[is_gate $inst]} {
        set below [registers_of $inst]
        set at_ports [llength [lmap register $below {
          if {[dict exists $ports [[$register getInst] getName]]} {set register} else continue
        }]]
        if {[llength $below] && 2 * $at_ports > [llength $below]} {
          dict lappend kinds gate $iterm
        }
      }
    }
  }

  set made 0
  set moved 0
  dict for {kind sinks} $kinds {
    if {![llength $sinks]} {
      continue
    }
    foreach group [port_groups $sinks $size $diameter] {
      # the input net of the first sink's leaf, or the sink's own net
      # where that is an inner net of the tree
      set first_net [[lindex $group 0] getNet]
      set driver [net_driver $first_net]
      if {$driver ne "" && [is_buffer $driver] && [lsearch -exact $nets $first_net] < 0} {
        set source [[clock_pin_of $driver] getNet]
      } else {
        set source $first_net
      }
      set buffer [odb::dbInst_create $block $master port_clkbuf_$made]
      set net [odb::dbNet_create $block port_clknet_$made]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
        incr moved
      }
      set x 0
      set y 0
      foreach sink $group {
        lassign [[$sink getInst] getLocation] sx sy
        incr x $sx
        incr y $sy
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr made
    }
  }
  set removed [remove_idle_buffers]
  puts [format "port leaves: %d gates and %d registers moved to %d buffers of their own, %d idle buffers removed" \
    [llength [dict get $kinds gate]] [llength [dict get $kinds register]] $made $removed]
}

# Wide register leaves split
# The tree builder leaves some register leaves 150 to 232 um wide and under
# 25 um tall, although the cluster diameter is 50 um. Routed on M2 and M3,
# the far registers of such a leaf arrive up to 150 ps after their
# neighbours on the next leaf, which broke hold on scan paths. Each leaf
# whose sinks span more than `diameter` um is split into groups by
# place, and each group past the first gets a copy of the leaf's buffer on
# the leaf's input net.
proc split_wide_leaves {size diameter} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set split 0
  set made 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        set leaf 0
      }
      lappend sinks $iterm
    }
    if {!$leaf || [llength $sinks] < 2} {
      continue
    }
    set groups [port_groups $sinks $size $diameter]
    if {[llength $groups] < 2} {
      continue
    }
    set source [[clock_pin_of $driver] getNet]
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group {
        lassign [[$sink getInst] getLocation] sx sy
        incr x $sx
        incr y $sy
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$index == 0} {
        # the leaf's own buffer serves the first group
        foreach sink $sinks {
          if {[lsearch -exact $group $sink] < 0} {
            $sink disconnect
          }
        }
        $driver setLocation $x $y
      } else {
        set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split_$index]
        set branch [odb::dbNet_create $block [$net getName]_split_$index]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $branch
        foreach sink $group {
          $sink connect $branch
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr made
      }
      incr index
    }
    incr split
  }
  puts [format "wide leaves: %d split into %d more leaves (at most %d sinks within %.0f um)" $split $made $size $diameter]
}

# Feeders for sinks that no near net can clock in time
# The balancing hangs a sink only on a net within `reach` um. At the
# unit's east end every net of the tree within 120 um arrived 160 ps or
# more after the registers' target at the tree stage, because the tree's
# branches there run on past the partitions' clk pins, and the root
# queue's port registers were clocked 195 ps after the ports' reference
# at the fast corner after global routing (-81.5 ps of hold from
# m_axis_tready, -106.4 ps of setup through the hold buffers that repair
# put there). Each sink still more than `limit` ps late, with no net within
# reach that would bring it within half that, joins a group of at most
# `size` within `diameter` um, and each group gets a buffer of its own
# halfway to the net, within twice the reach, that brings the group nearest
# its wanted arrival, counting the feeder's own delay.
proc feed_late_sinks {reach limit size diameter master_name buffer_delay} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set target [register_target]
  lassign [ungated_tree] nets movable

  set candidates {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set latest 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set latest [expr {max($latest, [arrival $iterm])}]
      }
    }
    lappend candidates [list $net $driver $latest]
  }

  # sinks too late for any net in reach
  set far {}
  set wanted_of [dict create]
  foreach inst $movable {
    if {[is_register $inst]} {
      continue
    }
    set registers [registers_of $inst]
    if {![llength $registers]} {
      continue
    }
    set late [expr {[mean [lmap iterm $registers {arrival $iterm}]] - $target}]
    if {$late <= $limit} {
      continue
    }
    set input [clock_pin_of $inst]
    set wanted [expr {[arrival $input] - $late}]
    set best_error 1e9
    foreach candidate $candidates {
      lassign $candidate net driver value
      if {$driver eq $inst} {
        continue
      }
      set wire [distance $driver $inst]
      if {$wire > $reach} {
        continue
      }
      set best_error [expr {min($best_error, abs($value + 0.3 * $wire - $wanted))}]
    }
    if {$best_error > $limit / 2.0} {
      lappend far $input
      dict set wanted_of $input $wanted
    }
  }

  set made 0
  set moved 0
  if {[llength $far]} {
    foreach group [port_groups $far $size $diameter] {
      set x 0
      set y 0
      set wanted {}
      set group_insts {}
      foreach sink $group {
        lassign [[$sink getInst] getLocation] sx sy
        incr x $sx
        incr y $sy
        lappend wanted [dict get $wanted_of $sink]
        lappend group_insts [$sink getInst]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set wanted [mean $wanted]

      set best ""
      set best_error 1e9
      foreach candidate $candidates {
        lassign $candidate net driver value
        if {$driver in $group_insts || [llength [$net getITerms]] > 16} {
          continue
        }
        lassign [$driver getLocation] dx dy
        set wire [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
        if {$wire > 2 * $reach} {
          continue
        }
        set error [expr {abs($value + 0.3 * $wire + $buffer_delay - $wanted) + 0.1 * $wire}]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best net driver value
      lassign [$driver getLocation] dx dy
      set buffer [odb::dbInst_create $block $master feed_clkbuf_$made]
      set feed [odb::dbNet_create $block feed_clknet_$made]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $feed
      foreach sink $group {
        $sink disconnect
        $sink connect $feed
        incr moved
      }
      $buffer setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
      $buffer setPlacementStatus PLACED
      puts [format "feeder %s: %d sinks at %.0f,%.0f wanting %.1f ps, on %s at %.1f ps, %.0f um away" \
        [$buffer getName] [llength $group] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $wanted [$net getName] $value \
        [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]]
      incr made
    }
  }
  set removed [remove_idle_buffers]
  puts [format "feeders: %d sinks over %.0f ps late out of reach, %d moved to %d feeders, %d idle buffers removed" \
    [llength $far] $limit $moved $made $removed]
}

# Delay stages for sinks left early
# The balancing moves a sink only onto a net of the tree within reach, and
# feed_late_sinks serves only late ones. A sink whose registers arrive
# well before the target with no net in reach late enough stays early:
# the top of RTL 04dc5a8 kept 21 of the slice's 75 clock gates 49 to 86 ps
# before the port registers' mean at the slow corner, and the repair after
# the tree then sized their launch paths for that early clock (run record
# "Collars on the partition's synchronized mode", section Top). Each
# clock gate, each leaf buffer that clocks registers only and each
# register on an inner net of the tree that is more than `limit` ps early
# gets one buffer in front of its clock pin, placed at the sink. Timing is
# then estimated again and every new stage is measured: a stage that
# leaves its sink further off than before is taken out, and the sink is
# done. A sink still over the limit
# early gets the next stage in the next pass, for at most `passes` passes.
# No stage delay is assumed: it depends on the load behind the sink.
proc early_sink_units {} {
  lassign [ungated_tree] nets movable
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst]} {
      lappend units $inst
    }
  }
  foreach inst $movable {
    if {[is_register $inst]} {
      lappend units $inst
    } elseif {[is_buffer $inst]} {
      set registers_only 1
      foreach load [[[output_of $inst] getNet] getITerms] {
        if {![$load isOutputSignal] && ![is_register [$load getInst]]} {
          set registers_only 0
        }
      }
      if {$registers_only} {
        lappend units $inst
      }
    }
  }
  return $units
}

# A sink with port registers below it aims their mean at the port
# registers' own mean, which sign-off holds them to, and any other sink
# aims all its registers at the target.
proc sink_offset {inst target ports port_center} {
  set registers [registers_of $inst]
  if {![llength $registers]} {
    return ""
  }
  set at_ports [lmap iterm $registers {
    if {[dict exists $ports [[$iterm getInst] getName]]} {set iterm} else continue
  }]
  if {[llength $at_ports]} {
    return [expr {[mean [lmap iterm $at_ports {arrival $iterm}]] - $port_center}]
  }
  return [expr {[mean [lmap iterm $registers {arrival $iterm}]] - $target}]
}

# the port registers' spread around their own mean, for the log
proc port_register_spread {ports} {
  set arrivals {}
  foreach name [dict keys $ports] {
    set inst [[ord::get_db_block] findInst $name]
    if {[is_register $inst]} {
      lappend arrivals [arrival [$inst findITerm CLK]]
    }
  }
  set center [mean $arrivals]
  set low [expr {[tcl::mathfunc::min {*}$arrivals] - $center}]
  set high [expr {[tcl::mathfunc::max {*}$arrivals] - $center}]
  set over 0
  foreach value $arrivals {
    if {abs($value - $center) > 50.0} {
      incr over
    }
  }
  return [list $center $low $high $over [llength $arrivals]]
}

proc delay_early_sinks {limit master_name passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement
  set target [register_target]
  set ports [port_registers]
  lassign [port_register_spread $ports] center low high over count
  puts [format "early sinks: target %.1f ps; port registers %.1f to %.1f ps around their mean of %.1f, %d of %d over 50 ps" \
    $target $low $high $center $over $count]

  set pending {}
  foreach inst [early_sink_units] {
    set offset [sink_offset $inst $target $ports $center]
    if {$offset ne "" && $offset < -$limit} {
      lappend pending [list $inst $offset]
    }
  }
  set made 0
  set undone 0
  set delayed [dict create]
  for {set pass 1} {$pass <= $passes && [llength $pending]} {incr pass} {
    set staged {}
    foreach item $pending {
      lassign $item inst offset
      set input [clock_pin_of $inst]
      set old_net [$input getNet]
      set buffer [odb::dbInst_create $block $master early_clkbuf_$made]
      set net [odb::dbNet_create $block early_clknet_$made]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $old_net
      $input disconnect
      $input connect $net
      [$buffer findITerm Y] connect $net
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend staged [list $inst $offset $buffer $net $old_net]
      incr made
    }
    read_sdc $::env(LEVEL_SDC)
    estimate_parasitics -placement
    set target [register_target]
    set center [lindex [port_register_spread $ports] 0]
    set pending {}
    set kept 0
    foreach item $staged {
      lassign $item inst offset buffer net old_net
      set now [sink_offset $inst $target $ports $center]
      if {abs($now) > abs($offset)} {
        set input [clock_pin_of $inst]
        $input disconnect
        $input connect $old_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr undone
        continue
      }
      incr kept
      dict incr delayed [$inst getName]
      if {$now < -$limit} {
        lappend pending [list $inst $now]
      }
    }
    puts [format "early sinks pass %d: %d stages kept of %d, %d sinks still over %.0f ps early" \
      $pass $kept [llength $staged] [llength $pending] $limit]
  }
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement
  set target [register_target]
  lassign [port_register_spread $ports] center low high over count
  set offsets {}
  foreach name [dict keys $delayed] {
    lappend offsets [sink_offset [$block findInst $name] $target $ports $center]
  }
  set offsets [lsort -real $offsets]
  puts [format "early sinks: %d sinks delayed by %d stages (%d taken out again), now %s to %s ps off; port registers %.1f to %.1f ps around their mean of %.1f, %d of %d over 50 ps" \
    [dict size $delayed] [expr {$made - $undone}] $undone \
    [expr {[llength $offsets] ? [format %.1f [lindex $offsets 0]] : "-"}] \
    [expr {[llength $offsets] ? [format %.1f [lindex $offsets end]] : "-"}] \
    $low $high $center $over $count]
}
