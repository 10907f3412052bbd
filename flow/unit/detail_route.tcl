# Detailed route of the unit, on the guides of the second global route
source flow/common/asap7.tcl
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

read_db $build/5_1_reroute.odb
read_guides $build/5_1_reroute.guide
set_routing_layers -signal $::env(LEVEL_SIGNAL_LAYERS) -clock $::env(LEVEL_CLOCK_LAYERS)

# A marker report every four passes, to read the classes while it runs.
# The router stops after 30 passes: on the routed top of the flow of
# commit 67d3cd8 its markers stood at 255 from the fifth pass to at least
# the 54th (run record "Top clock tree: port leaves, and the skew that routing shows"), so later passes bought nothing but time,
# and what is left shows in the sign-off's routing and drc checks.
detailed_route \
  -output_drc $build/5_2_route_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 30 \
  -verbose 1

write_db $build/5_2_route.odb
