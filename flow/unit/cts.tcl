# Clock tree of the unit: the shared stage, with the register tree's root
# and the clock gates and leaf buffers re-hung once the tree is built
source flow/unit/clock_balance.tcl

rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args

  # Clock wires are estimated on M4, where the router puts most of the
  # trunk, so that the balancing aims with the delays that routing gives.
  set_wire_rc -clock -layer $::env(UNIT_CLOCK_RC_LAYER)
  split_wide_leaves $::env(UNIT_CLOCK_CLUSTER) $::env(UNIT_CLOCK_DIAMETER)

  # Long clock wires are buffered ahead of the balancing, which then
  # counts the new buffers.
  repair_clock_nets
  share_trunk
  port_clock_leaves $::env(UNIT_PORT_CLOCK_GROUP) $::env(UNIT_PORT_CLOCK_DIAMETER) $::env(UNIT_PORT_CLOCK_BUFFER)
  foreach pass {1 2} {
    balance_clock_sinks $pass $::env(UNIT_CLOCK_REACH)
  }
  # Sinks still over 40 ps late with no net in reach get feeders: groups
  # of at most 8 within 40 um, a root-size buffer each, counted at 30 ps.
  feed_late_sinks $::env(UNIT_CLOCK_REACH) 40.0 8 40 $::env(UNIT_CLOCK_ROOT) 30.0
  foreach pass {3 4 5} {
    balance_clock_sinks $pass $::env(UNIT_CLOCK_REACH)
  }
  # Sinks still over the early limit get delay stages, measured one by one.
  delay_early_sinks $::env(UNIT_CLOCK_EARLY_LIMIT) $::env(UNIT_CLOCK_DELAY_BUFFER) $::env(UNIT_CLOCK_DELAY_PASSES)
}

# Clock buffers held during the repair after the tree
# The setup repair swaps cells on the launch clock path too. With the
# delay stages in, it sent 24 clock buffers of the slice's gates to SLVT
# and left their registers up to 76 ps before the port registers' mean.
# As in the repair at global route, every buffer and inverter that drives
# a clock net is don't-touch for each repair and released after it.
rename repair_timing repair_paths
proc repair_timing {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[output_of $inst] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set failed [catch {repair_paths {*}$args} message options]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  puts "repair: [llength $held] clock cells held"
  return -options $options $message
}

source flow/backend/cts.tcl
