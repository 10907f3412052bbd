Top repair on the routed estimate, and enables from flops at the columns
========================================================================

This run took the top through the flow of commit cbfada9 on the RTL of
commit f039d4f and the partition of :doc:`part_margin` (``make unit-final``,
8 threads). A trial of 4 threads went first, with the same RTL and the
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

=============================================  ===============  ===============
stage, parasitics                              trial            this run
=============================================  ===============  ===============
tree, after repair, placement                  -73.8 / -5.0     -53.4 / -63.9
global route, before repair, routed            -152.2 / -32.1   -181.1 / -105.3
global route, after repair, placement          -14.3 / +19.8    -3.5 / +13.7
reroute, first full route, routed              -180.9 / -22.1
reroute, second full route, routed             -60.1 / +2.0
=============================================  ===============  ===============

Figures are setup and hold in ps, the worst of the slow and fast corners.
The trial's partition views come from a database before detailed routing,
so its clock targets are lower (669.0 ps against 765.8 ps) and its figures
are only a guide.

After the trial's reroute the worst paths run from the slice into the
sub-beat copies (-60.1 ps), from a column's credit return into the
router's credit count (-43.6 ps), from the slice into its own head gate
enables (-41.9 ps) and from the stream inputs into the slice.
