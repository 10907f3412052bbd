# Global route of the unit again, from scratch, after the repair
# The incremental route that closes the repair left 1.9 million units of
# overflow on M4 to M6, with single edges at 65,525, while a full route of
# the same database has none (run record "Unit clock tree balance and first route"). Detailed routing
# takes this stage's guides.
source flow/backend/level.tcl
load_level $build/5_1_grt.odb

lassign [split $::env(LEVEL_SIGNAL_LAYERS) -] bottom top
set_global_routing_layer_adjustment M2-M3 $::env(LEVEL_ADJUST_LOW)
set_global_routing_layer_adjustment M4-$top $::env(LEVEL_ADJUST_HIGH)

# South test pins on M7 at the default width
# These nets cross a lower partition on M7 between the pin and its buffer
# in the spine, about 150 um with no row on the way. A rule of 0.16 um,
# the next width that the layer's width table allows, kept their slew
# down, but M7 allows rectangles only (LEF58_RECTONLY), and the wide wires
# with their vias left 255 Rect Only markers on M7 that the router did not
# clear from its fifth pass on (run record "Top on early partition views, routed and signed off, and a second top on the routed partition's views"). The nets now route
# at the default width, and their slew stands in the sign-off's
# electrical check until the pins move.
set block [ord::get_db_block]

# Repair on the routed estimate
# The global-route stage repairs on placement parasitics, which hid most of
# what the routed estimate shows: -36.9 ps of setup there read -194.1 ps
# on the first full route here (run record "Top clock tree: port leaves, and the skew that routing shows"). This round routes the
# whole design without fill and repairs slew, setup and hold on the
# global-route parasitics inside an incremental route. The incremental
# route's closing step can stop on congestion (GRT-0116), which is logged,
# since the full route below replaces it. A second round of the same kind
# stopped inside repair_timing on GRT-0228 (an edge usage of 65,535), so
# the second round repairs slew only, on placement parasitics.
# In the top run the first round stopped there too (GRT-0229). Edge usage
# of 65,535 is an underflow, so the nets with non-default rules, the clock
# trunks, route by the default rule in this round
# and get their rules back before the next full route.
remove_fillers
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rule_nets [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "reroute: [expr {[llength $rule_nets] / 2}] nets on the default rule for the repair"

global_route -guide_file $build/5_1_reroute.guide \
  -congestion_iterations 50 -verbose \
  -congestion_report_file $build/5_1_reroute_congestion.rpt
estimate_parasitics -global_routing
report_stage $build/5_1_reroute_1.rpt
report_corners $build/5_1_reroute_1.rpt

# In the top run on partition views from the partition's global route
# (run record "Top on early partition views, routed and signed off, and a second top on the routed partition's views") the incremental route stopped repair_timing again
# on GRT-0229 (a vertical edge usage of 65,535), in its first pass, with
# every rule lifted. The
# repair therefore runs without an incremental route: the nets that it
# changes are estimated without a route of their own (EST-0027), the rest
# keep the routed estimate, and the full route below replaces all guides.
#
# The clock tree stays as the tree stage balanced it. Without this, the
# setup repair here swapped 49 clock buffers to SLVT, among them the
# trunk and delay chain that clock u_router, whose registers then arrived
# 73 ps earlier at SS (751.4 to 678.3 ps on the credit counters), and
# column 3's credit return into u_router missed by 108.7 ps. Every buffer
# and inverter that drives a clock net is marked don't-touch for the
# repair, and released after it. Clock gates stay free: their enable and
# test inputs are data pins, and repair_design stopped on RSZ-3006 when
# it could not buffer the net to a don't-touch gate's SE pin.
set clock_cells {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
puts "reroute: [llength $clock_cells] clock cells held for the repair"
if {[catch {
  repair_design -slew_margin $::env(LEVEL_SLEW_MARGIN) -cap_margin $::env(LEVEL_CAP_MARGIN)
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  repair_timing -hold -hold_margin $::env(LEVEL_HOLD_MARGIN)
} message]} {
  puts "reroute: repair on the routed estimate stopped: $message"
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
global_connect
detailed_placement {*}$::env(LEVEL_DISPLACEMENT)
check_placement -verbose
foreach {name rule} $rule_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setNonDefaultRule $rule
  }
}

# Slew repair after a fresh route
global_route -guide_file $build/5_1_reroute.guide \
  -congestion_iterations 50 -verbose \
  -congestion_report_file $build/5_1_reroute_congestion.rpt
estimate_parasitics -global_routing
report_stage $build/5_1_reroute_2.rpt
report_corners $build/5_1_reroute_2.rpt

estimate_parasitics -placement
repair_design -slew_margin $::env(LEVEL_SLEW_MARGIN) -cap_margin $::env(LEVEL_CAP_MARGIN)
detailed_placement {*}$::env(LEVEL_DISPLACEMENT)
check_placement -verbose

filler_placement $asap7_fill_cells
global_connect
check_placement -verbose
check_supply {VDD VSS}

global_route -guide_file $build/5_1_reroute.guide \
  -congestion_iterations 50 -verbose \
  -congestion_report_file $build/5_1_reroute_congestion.rpt
estimate_parasitics -global_routing
report_stage $build/5_1_reroute_timing.rpt
report_corners $build/5_1_reroute_timing.rpt
write_db $build/5_1_reroute.odb
