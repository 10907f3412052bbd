Unit scan, clock tree and routing
=================================

The unit with its own scan and the first clock tree and routing at full size
(``make unit-final``, 8 threads, RTL be7a1a5, flow of commit a3be537), on
timing views written from the routed partition (:doc:`part_route`), one
corner a session, from an SDC without a driving cell on ``clk``.

Scan
----

The unit's own logic has 7,953 flops after the status read was changed to
take the collars' sticky fail bits directly (commit b4757b2, 80 flops
fewer). The scan swap and four chains stitched by placement gave 1,988 to
1,989 flops a chain. An earlier placement of the same flow on the placed
partition's views (the views the trial netlist was judged on) reached::

   worst slack max -3.6
   tns max -12.5
   worst slack min 15.3

with the scan flops in. On the routed partition's views placement reads
-77.9 ps, because the views carry the partition's own 323 ps of clock
insertion delay in every output arc while the top's clock is still ideal.

The chains are stitched clock gate by clock gate, each gate's flops walked
from nearest to nearest, so few hops join trees that arrive apart. They
run 5.3, 5.7, 16.2 and 13.6 mm.

The project's scan shift simulation (``scripts/scan_shift/scan_shift.py``)
on the routed partition and this placed unit shifted a pattern through all
36 chains::

   bm25_unit chains: 4 of 4 measured, 1988 to 1989 flops, spread 0.1%
   bm25_part chains: 32 of 32 measured, 1700 to 1701 flops, spread 0.1%
   bm25_unit: 7953 scan flops of its own, 7953 on complete chains, 0 storage cells without scan
   bm25_part: 6803 scan flops of its own, 6803 on complete chains, 0 storage cells without scan
   SCAN SHIFT PASS

Clock tree
----------

The tree builder gave the unit's registers arrivals far apart. Taken at the
slow corner after the tree and its repair::

   register clock arrival (ps)   600   650   700   750   800   850   900   950
   ungated flops                 111    89    85   349
   flops behind clock gates        4     2  1372  1052  1661   528   923  1777

The partitions' ``clk`` pins arrive at 405 to 440 ps, which with their own
323 ps puts their flops at about 730 to 760 ps, as intended. The top's 134
clock gates, though, are sinks of the builder's macro tree, balanced
against the partitions through 251 delay buffers, and the flops behind them
land up to 250 ps after the ungated flops. Paths from a gated register into
an ungated one lose that much, for example a leaf queue's head value into
the other queue's valid bits through the merge compare::

   g_leaf_queue[6].u_queue/g_entry[0].value[17]  ->  g_leaf_queue[2].u_queue/valid[7]   -225.6

Repair after the tree resized 2,289 cells and added 387 buffers and 6,918
hold buffers, and ended at WNS -285.9 ps, TNS -51.7 ns, hold -3.8 ps (fast).
The worst endpoint, ``mbist_start`` into its synchronizer, came from the
SDCs: the pin's input delay counted from the mean clock arrival, about
700 ps, which its one-period bound then had to absorb. The sign-off SDCs
now count it from the clock's source (commit a3be537). The flow's SDC keeps
the old form in this run.

A tree that balances the gated branches against the free ones is the next
change: the gates' own subtrees built first and the gates placed as
register sinks at the depth of the free flops, or the widest gated
registers (the register slice, the sub-beat copies and the spine columns)
clocked from gates near the root. Neither was run.

Routing
-------

Global route did not finish. After 25 minutes of the flow's run (50
congestion iterations) it was stopped, still in its overflow loop, and a
trial on the same database with three iterations showed what it was doing::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_root\/stage_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_inner_queue\[5\].u_queue\/g_entry\[2\].entry_clk

The router kept finding overflow, dropped the double-spacing rule of a few
more clock nets each round, and started again: 35 rounds in the trial.
A second trial with no congestion iterations and congestion allowed
finished in 14 s and wrote the map::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2331932        632969           27.14%             7 /  1 / 12560
   M3             2893282        471736           16.30%             1 / 28 / 52971
   M4             2696841        514170           19.07%             9 /  1 / 17592
   M5             2573779        369740           14.37%             1 / 19 / 34585
   M6             1863488        232735           12.49%             6 /  1 / 3730
   M7             2088276        111069            5.32%             0 / 14 / 18997
   Total         14447598       2332419           16.14%            24 / 64 / 140435

Demand is low overall, so the overflow is local. The map's first 20,000
entries (the report stops there) put 73% of it outside the spine, in
columns at x = 375 to 425, 575 to 625 and 775 to 825 um and at the die's
west edge: the 10 um channels between the partitions and the margins
beside them. Most of those entries have no capacity at all. The placement
picture shows why: repair and hold buffers fill the channels' rows, where
the partitions' blockages leave next to no tracks for their pins. The
keep-out's stretch of the spine (x = 258 to 292 um) carries little of it,
so DR-11's concern is not what blocks the route.

The fix for the next run is a placement blockage over the channels and the
margins, so that the top's cells stay in the spine, where the routing is,
together with the rebuilt tree above, which will need far fewer hold
buffers. A first try, with blockages from each partition row's gaps set
ahead of global placement, stopped the placer at once::

   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0100.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The spine regions that guide global placement then have a negative free
area, so the blockages and the regions' boxes have to be drawn together.
That change is not committed.

No detailed route, extraction, GDS or sign-off run of the unit was made.

.. image:: bm25_unit_cts.png
