Top repair on the routed estimate, and enables from flops at the columns
========================================================================

This run took the top through the flow of commit dae5cdd on the RTL of
commit f039d4f and the partition of :doc:`part_margin` (``make unit-final``,
8 threads), as far as the start of detailed routing. A trial of 4 threads went first, with the same RTL and the
partition's views taken from its global-route database, to try the new
reroute stage.

RTL changes
-----------

The routed estimate of :doc:`unit_clock` missed setup most on two clock-gate
enables::

   u_subbeat_east/out_valid$_SDFF_PP0_ -> g_column[3].u_spine/u_data_gate/u_icg_22/ENA   -194.05
   g_inner_queue[4].u_queue/credit$_SDFF_PP0_ -> g_inner_queue[1].u_queue/g_entry[0].u_entry_gate/u_icg_1/ENA   -140.46

Each column spine stage now registers its own load flag from the slice's
``head_valid`` and loads in every cycle after its sub-beat copy loads, so
its gate copies take their enable from a flop in the column. Merge nodes 0
to 5 count a returned credit from the next cycle, so a parent queue's
credit reaches only the node's count. The bench gives the same figures as
before (14.35 postings a cycle, posting latency 15, window end to last
result at most 8,361 cycles). The column registers are clocked more often
than before, in 3,761 cycles of the workload run against 1,779.

Neither path is among the twenty worst of this run's global-route report
before repair, which is all that report lists. The long wire now ends on
the column's load flop, and that is the worst path there::

   u_slice/out_valid$_SDFF_PP0_ -> g_column[3].u_spine/load$_SDFF_PP0_/D   -181.14

Repair on the routed estimate
-----------------------------

The reroute stage now routes the whole design without fill, repairs slew,
setup and hold on the global-route parasitics inside an incremental route,
and routes again. In the trial this took setup on a fresh full route from
-180.9 to -60.1 ps. A second round of the same kind stopped inside
``repair_timing`` on an edge usage of 65,535::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (43, 360) usage=65535 limit=3300

so the stage keeps one such round and then repairs slew on placement
parasitics as before. The closing step of the incremental route also
stopped, on congestion (GRT-0116), and the stage goes on past it because
the next full route replaces that route.

In this run the single round stopped in the same way, in the first pass of
``repair_timing``::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (682, 366) usage=65535 limit=3400

A usage of 65,535 is a count that went below zero. The 1,047 nets with
non-default rules (the clock trunks and the 85 wide test nets) now route
by the default rule during the repair round and get their rules back
before the next full route. With that the round ran through, in about 45
minutes, and its closing incremental route finished too.

=============================================  ===============  ===============
stage, parasitics                              trial            this run
=============================================  ===============  ===============
tree, after repair, placement                  -73.8 / -5.0     -53.4 / -63.9
global route, before repair, routed            -152.2 / -32.1   -181.1 / -105.3
global route, after repair, placement          -14.3 / +19.8    -3.5 / +13.7
reroute, first full route, routed              -180.9 / -22.1  -175.4 / -53.8
reroute, second full route, routed             -60.1 / +2.0    -65.0 / -10.3
reroute, final route after slew repair, routed                  -65.4 / -14.9
=============================================  ===============  ===============

Figures are setup and hold in ps, the worst of the slow and fast corners.
The trial's partition views come from a database before detailed routing,
so its clock targets are lower (669.0 ps against 765.8 ps) and its figures
are only a guide.

The worst paths of this run after the repair round run from the
partitions' BIST fail flags into the root's stage register (-65.0 ps), from
the slice into the east sub-beat copy's valid flag (-51.5 ps) and from
``m_axis_tready`` into the root queue (-32.5 ps). The fail flags reach the
root's status word straight from the partitions' pins, across the die, so
a register copy of them beside the root is the likely next RTL fix. After the
trial's reroute the worst paths ran from the slice into the
sub-beat copies (-60.1 ps), from a column's credit return into the
router's credit count (-43.6 ps), from the slice into its own head gate
enables (-41.9 ps) and from the stream inputs into the slice.

.. image:: bm25_unit_reroute.png
   :alt: bm25_unit after the reroute: partitions hatched, spine cells blue, flops green, clock cells yellow

The final global route has no overflow and 973,805 um of wire. On its
estimate 38 pins still break the 320 ps slew limit, all on the inputs of
wire buffers (worst ``wire25630/A`` at 443.5 ps), since the last slew
repair reads placement parasitics. Detailed routing had started and had
not finished when this record was written, so this run has no routed
figures, no GDS and no sign-off run.
