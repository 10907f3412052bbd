# Clock tree, then setup and hold repair at both corners
source flow/backend/level.tcl
load_level $build/3_place.odb

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which reaches them
# well before the flops. The SRAM clock pins are taken off the clock net
# here and hung on the nearest register leaf once the tree is built.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}
if {[llength $sram_clock_pins] != $::env(LEVEL_SRAMS)} {
  error "expected $::env(LEVEL_SRAMS) SRAM clock pins, found [llength $sram_clock_pins]"
}

# clock tree
# The partitions of the unit are sinks whose views carry their own
# insertion delay, which the tree builder balances against. Across the
# unit's 826 um the trunk needs buffers at a set spacing, or its wires
# reach leaf buffers with slews near 1 ns.
set spacing {}
if {$::env(LEVEL_CLOCK_SPACING) ne ""} {
  set spacing [list -distance_between_buffers $::env(LEVEL_CLOCK_SPACING)]
}
clock_tree_synthesis {*}$spacing \
  -root_buf $::env(LEVEL_CLOCK_ROOT) \
  -buf_list $::env(LEVEL_CLOCK_BUFFERS) \
  -sink_clustering_enable \
  -balance_levels \
  -sink_clustering_size $::env(LEVEL_CLOCK_CLUSTER) \
  -sink_clustering_max_diameter $::env(LEVEL_CLOCK_DIAMETER)

# SRAM clock pins on the register leaves
# A leaf counts only if buffers alone lead back to the clk port, so that
# no SRAM ends up behind a clock gate, and if it clocks flops only. The
# leaves that feed the clock gates arrive a gate's subtree earlier.
proc clocks_flops_only {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match *DFF* [[[$iterm getInst] getMaster] getName]] &&
        ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr flops
  }
  return [expr {$flops > 0}]
}

proc on_root_tree {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

proc nearest_leaf {iterm} {
  set best ""
  set best_distance 1e12
  lassign [$iterm getAvgXY] found x y
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_* [$net getName]] || ![clocks_flops_only $net] || ![on_root_tree $net]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf net for [[$iterm getInst] getName]"
  }
  return $best
}

# Each SRAM gets a buffer of its own beside its clock pin, a copy of the
# leaf's buffer driven from the leaf's input. Hung on the leaf itself, the
# SRAM pin and its wire pushed the leaf's flops over the 60 ps clock slew
# limit (run record "Partition to GDS").
set block [ord::get_db_block]
foreach iterm $sram_clock_pins {
  set leaf [nearest_leaf $iterm]
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  set sram [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $sram _]]
  set net [odb::dbNet_create $block [$buffer getName]_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {int($x) - 2 * [$block getDefUnits]}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "SRAM $sram clock on [$buffer getName], beside leaf [$leaf getName]"
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_skew > $build/4_cts_skew.rpt
report_stage $build/4_1_cts_timing.rpt
report_corners $build/4_1_cts_timing.rpt

# repair at both corners
# Hold gets a margin because the flat run with both levels reads a
# partition's hold paths a few ps worse than the partition alone. The
# partition takes about 11,700 hold buffers here, and the repair's default
# cap stopped it at 8,893 with RSZ-0060, so the cap is raised.
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $::env(LEVEL_HOLD_MARGIN) -max_buffer_percent 40
global_connect

# legal placement
detailed_placement {*}$::env(LEVEL_DISPLACEMENT)
check_placement -verbose
check_supply {VDD VSS}

estimate_parasitics -placement
report_clock_skew >> $build/4_cts_skew.rpt
report_stage $build/4_cts_timing.rpt
report_corners $build/4_cts_timing.rpt
write_db $build/4_cts.odb
