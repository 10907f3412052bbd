Partition trial placement
=========================

The first full-size run of ``bm25_part`` through synthesis, floorplan, scan
swap and stitching, power grid and placement, on RTL 719a016 with
``HEAP_DEPTH`` = 32 (``make part-place``, 4 threads).

Synthesis gave 44,535 cells, 7,765 flops and 133 clock gates, and 5,660 um2
of standard cells against the plan's 4,000 um2. The floorplan script sizes
the outline from that area, the scan flop growth, 270 um2 of hold buffering
and 16% growth to routing at 53%, so the die came out at 198.8 x 145.8 um
instead of the plan's 172 x 121 um.

Before timing repair the placed design missed by 86 ps::

   worst slack max -86.0
   tns max -13327.0
   g_lane[1].u_lane.part_rows[8]   -> g_lane[1].u_lane.result_scaled[19]    -86.04
   g_bank[2].u_bank.a_from_write   -> g_bank[2].u_bank.u_collar.write_data[5] -70.21

The two paths are the lane's final sum and saturate, and the bank's
forwarding select into the registered write data. ``repair_timing -setup``
after ``repair_design`` resized 89 cells (52 of them to a faster Vt) and
added 34 buffers::

   worst slack max -4.1
   tns max -86.9
   worst slack min 12.2

=========================  ===========  ===========
figure                     before       after repair
=========================  ===========  ===========
WNS                        -86.0 ps     -4.1 ps
TNS                        -13,327 ps   -86.9 ps
SLVT share                 8.7%         2.7%
utilization                46.1%        49.7%
=========================  ===========  ===========

The four scan chains held 1,941 flops each, within the 2,000 limit but
close to it. No clock tree, routing or extraction was run, so hold and the
SRAM path margin of 25 ps are not judged here.


The flow's own checks after global placement (``flow/part/check_gpl.tcl``
and the supply and macro checks in ``flow/common``) were each seen to fail
once during this work, on an SDC name that matched nothing, an unconstrained
endpoint, an overlapping and an off-grid macro, and an unconnected supply
pin. The off-grid case was real: the 16.72 um macro width is not a whole
number of sites, and the macro script now snaps to the site grid.
