# Clock tree of the unit: the shared stage, with the register tree's root
# and the clock gates and leaf buffers re-hung once the tree is built
source flow/unit/clock_balance.tcl

rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args
  share_trunk
  port_clock_leaves $::env(UNIT_PORT_CLOCK_GROUP) $::env(UNIT_PORT_CLOCK_DIAMETER) $::env(UNIT_PORT_CLOCK_BUFFER)
  foreach pass {1 2 3 4} {
    balance_clock_sinks $pass $::env(UNIT_CLOCK_REACH)
  }
}

source flow/backend/cts.tcl
