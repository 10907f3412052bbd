Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM views and 30 ps setup
uncertainty, with ideal clocks before the clock tree. Hold at placement is
with ideal clocks and says little. Routed figures are from extraction with
propagated clocks; hold is the worst of the slow and fast corners. DRC
counts the router's markers after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - :doc:`part_trial`
     - ``bm25_part``
     - 719a016, ``HEAP_DEPTH`` 32
     - detailed placement
     - -4.1
     - -86.9
     - +12.2
     - not run
     - not run
     - 198.8 x 145.8 um, 49.7%
   * - :doc:`latency`
     - bench
     - 719a016 and the unit's first RTL
     - simulation
     - 
     - 
     - 
     - 
     - 
     - latency 16 cycles, limit 15
   * - :doc:`heap_depth`
     - ``bm25_part``
     - 9a2af02, ``HEAP_DEPTH`` 16
     - detailed placement
     - -4.1
     - -33.5
     - +12.4
     - not run
     - not run
     - 194.0 x 141.2 um, 50.0%
   * - :doc:`unit_trial`
     - ``bm25_unit``
     - 9a2af02, ``HEAP_DEPTH`` 16
     - detailed placement, no scan
     - -11.6
     - -58.9
     - +4.6
     - not run
     - not run
     - 826.0 x 382.9 um
   * - :doc:`part_route`
     - ``bm25_part``
     - b4757b2, ``HEAP_DEPTH`` 16
     - GDS, sign-off run
     - +11.5
     - 0.0
     - -6.4 (sign-off, shift, SS)
     - none
     - 0
     - 194.0 x 141.2 um, 53.1%
   * - :doc:`unit_route`
     - ``bm25_unit``
     - be7a1a5, ``HEAP_DEPTH`` 16
     - clock tree; global route stopped in its overflow loop
     - -285.9 (estimated)
     - -51,668
     - -3.8 (fast)
     - not reached
     - not run
     - 826.0 x 382.9 um
   * - :doc:`unit_balance`
     - ``bm25_unit``
     - be7a1a5, ``HEAP_DEPTH`` 16
     - GDS, sign-off run without drc, gatesim and rtl
     - -129.6 (sign-off, SS)
     - -15,910
     - -46.8 (sign-off, FF)
     - none (full route after repair)
     - 0
     - 826.0 x 382.9 um
   * - :doc:`rtl_timing`
     - ``bm25_unit``
     - 421edee
     - clock tree; global route stopped (GRT-0229)
     - -132.5
     - -15,244.7
     - -58.8
     - not reached
     - not run
     - 826.0 x 382.9 um
   * - :doc:`part_tree`
     - ``bm25_part``
     - 421edee
     - GDS and full sign-off
     - +9.6
     - 0
     - +7.1
     - 0
     - 0
     - 194.0 x 141.2 um, 6,888.9 um2 of cells
   * - :doc:`unit_clock`
     - ``bm25_unit``
     - 421edee
     - detailed route, not finished (machine replaced)
     - -194.1 (first full route, routed estimate)
     - not read
     - -80.7 (same)
     - none
     - 255 after pass 54 of 64
     - 826.0 x 382.9 um
   * - :doc:`part_margin`
     - ``bm25_part``
     - 421edee
     - GDS and full sign-off
     - +9.2
     - 0
     - +6.5
     - 0
     - 0
     - 194.0 x 141.2 um, 6,889.1 um2 of cells
   * - :doc:`unit_repair`
     - ``bm25_unit``
     - f039d4f
     - global route and reroute; detailed route not finished
     - -65.4 (final global route, routed estimate)
     - -1,780.6 (same)
     - -14.9 (same)
     - 0
     - not read
     - 826.0 x 382.9 um
   * - :doc:`part_fanout`
     - ``bm25_part``
     - 421edee
     - GDS and full sign-off, SIGNOFF PASS
     - +7.5
     - 0
     - +4.2
     - 0
     - 0
     - 194.0 x 141.2 um, 6,933.4 um2 of cells
   * - :doc:`unit_views`
     - ``bm25_unit``
     - f039d4f
     - GDS and full sign-off, laid out on the partition's early views
     - -54.8 (sign-off)
     - -1,053 (sign-off, func SS)
     - -50.0 (sign-off, SS)
     - 0
     - 255 (M7 Rect Only)
     - 826.0 x 382.9 um
   * - :doc:`unit_final`
     - both levels
     - c548105
     - GDS and full sign-off at both levels from an empty build; partition SIGNOFF PASS
     - -56.9 (top sign-off, SS)
     - -3,474 (top sign-off, func SS)
     - -18.6 (top sign-off, FF)
     - 0
     - 1 (M4 spacing, top); 0 (partition)
     - 826.0 x 382.9 um
   * - :doc:`unit_strips`
     - ``bm25_unit``
     - c548105
     - global route (trial: port strips in the south margin; stopped before detailed routing)
     - -91.5 (last global route)
     - -12,395.0
     - -67.7
     - 0
     - not routed
     - 826.0 x 382.9 um
   * - :doc:`unit_eco`
     - ``bm25_unit``
     - c548105
     - ECO stage on the routed top of :doc:`unit_final`, planned from one-corner timing tables, routed afresh, GDS and full top sign-off (flow 21acbd4, in the chain); SIGNOFF OPEN
     - -8.8 (top sign-off, SS)
     - -41.4 (top sign-off, func SS)
     - +3.9 (top sign-off)
     - 0
     - 0
     - 826.0 x 382.9 um
   * - :doc:`unit_trim`
     - ``bm25_unit``
     - c548105
     - trim round on the ECO's routed result (clock stages by gate, hold buffers off or enlarged, M7 spacing on the south test nets), routed afresh, GDS and full top sign-off (flow df2b1c4, in the chain); SIGNOFF OPEN
     - -2.9 (top sign-off, SS)
     - -2.9 (top sign-off, func SS)
     - +5.7 (top sign-off)
     - 0
     - 0
     - 826.0 x 382.9 um
   * - :doc:`rebuild`
     - ``bm25_part``
     - c548105 (partition files)
     - GDS and full sign-off, new outline, setup swaps in the slew stage, early inputs in the flow constraints (flow aa0bae1); SIGNOFF PASS
     - +6.0 (sign-off, SS)
     - 0
     - +3.9 (sign-off, shift FF)
     - not read
     - 0
     - 195.75 x 142.83 um, 52.7%
   * - :doc:`rebuild`
     - ``bm25_unit``
     - 309238f
     - detailed routing and slew stage with all south port buffers in the margin at ``BUFx2`` (flow e97a00b); stopped there, as the partition views changed
     - -126.9 (flow report)
     - -14,756.6
     - -17.3 (flow report)
     - not read
     - 0
     - 833.3 x 386.1 um
   * - :doc:`rebuild`
     - ``bm25_unit``
     - 309238f
     - first top on the final partition views (flow dccdb5b): tree stage, global route, repair stage; stopped in detailed routing, as the tree's east end was 160 ps late
     - -106.4 (flow report)
     - -12,286.2
     - -64.2 (flow report)
     - 0
     - not run
     - 833.3 x 386.1 um
   * - :doc:`rebuild`
     - ``bm25_unit``
     - 309238f
     - feeders in the tree stage, clock buffers held in the repair stage (flow f0a512e); detailed routing, slew stage, ECO stage; the trim round's routing was stopped unfinished
     - -36.9 (ECO tables, func SS)
     - -1,318.3 (96 endpoints)
     - -24.5 (ECO tables, FF)
     - 0
     - 0 (ECO's routing)
     - 833.3 x 386.1 um
   * - :doc:`rebuild`
     - ``bm25_unit``
     - 309238f
     - trim round with clock stages by need, slew repair and an M7 spacing rule on the south test nets (flow d05b905); final stage and sign-off: SIGNOFF OPEN on slack, clocks and electrical
     - -28.1 (sign-off)
     - -522.1 (56 endpoints)
     - -25.8 (sign-off, FF)
     - 0
     - 0
     - 833.3 x 386.1 um
   * - :doc:`rebuild`
     - ``bm25_unit``
     - de7675f
     - synthesis to the ECO stage with the trim round of d2d71ab; the trim round's routing had not ended when the session's runs ended
     - +9.2 (ECO tables after the ECO, func SS)
     - 0
     - +0.7 (tables, SS; +1.8 FF)
     - 0
     - 0 (ECO's routing)
     - 833.3 x 386.1 um
   * - :doc:`rebuild`
     - ``bm25_unit``
     - de7675f
     - trim round with the spacing rule on M3 to M7 (flow d2d71ab); detailed routing stopped after 11 passes at 23 markers, all on M6 between south test nets and the partitions' M6 shapes
     - not timed
     - 
     - 
     - 0
     - 23 (stopped)
     - 833.3 x 386.1 um
   * - :doc:`rebuild`
     - ``bm25_unit``
     - de7675f
     - trim round with the spacing rule on M3, M4, M5 and M7 (flow f24b1ed), final stage and sign-off: open on routing and electrical, failed on levels (partition record older than the RTL)
     - +9.0 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 4 (30 passes)
     - 833.3 x 386.1 um
   * - :doc:`reset_entry`
     - ``bm25_part``
     - 6e57f0f (partition files unchanged)
     - final stage and sign-off with 28 ps of hold margin and a 15 ps setup swap target (flow ec1313b): SIGNOFF PASS, 54.1% routed utilization (floorplan check miss)
     - +15.7 (sign-off)
     - 0
     - +13.3 (sign-off, FF)
     - not recorded
     - 0
     - 195.75 x 142.83 um, 54.1%
   * - :doc:`reset_entry`
     - ``bm25_unit``
     - 6e57f0f
     - placement on the views of that partition, then stopped
     - -4.7
     - -14.5
     - +13.5
     - not run
     - not run
     - 833.3 x 386.1 um
   * - :doc:`reset_entry`
     - ``bm25_part``
     - 6e57f0f (partition files unchanged)
     - final stage and sign-off with 18 ps of hold margin, 10 ps more on the SRAMs, and a 15 ps setup swap target (flow a77dca8): SIGNOFF PASS, floorplan check passes
     - +16.4 (sign-off)
     - 0
     - +4.4 (sign-off, shift FF)
     - 0 (no congestion report written)
     - 0
     - 195.75 x 142.83 um, 53.0%
   * - :doc:`reset_entry`
     - ``bm25_unit``
     - 6e57f0f
     - global route on the views of the a77dca8 partition (flow a77dca8); the flow's own report, both corners in one session
     - -2.3
     - -5.0
     - +15.4
     - no congestion report written
     - not run
     - 833.3 x 386.1 um
   * - :doc:`reset_entry`
     - ``bm25_unit``
     - 6e57f0f
     - ECO on the detail-routed top (flow a77dca8); the trim round's one-corner tables on the ECO's result, sign-off constraints, flow extraction
     - +12.3
     - 0
     - +1.1 (FF, func and shift)
     - not reported
     - 0
     - 833.3 x 386.1 um
   * - :doc:`collar_mode`
     - ``bm25_part``
     - 04dc5a8
     - GDS, sign-off run (flow 81d9329)
     - +17.6
     - 0
     - +4.9 (sign-off, shift FF)
     - 0 (no congestion report written)
     - 0
     - 195.70 x 142.83 um, 53.2%
   * - :doc:`collar_mode`
     - ``bm25_unit``
     - 04dc5a8
     - global route on the views of the 81d9329 partition; the flow's own report, both corners in one session
     - -53.2
     - -1,536.0
     - -40.9
     - 0
     - not run
     - 832.9 x 386.1 um
   * - :doc:`collar_mode`
     - ``bm25_unit``
     - 04dc5a8
     - detailed routing and slew stage (flow 81d9329); the flow's own report, both corners in one session
     - -115.1
     - -2,940.3
     - -54.8 (FF)
     - 0
     - 0
     - 832.9 x 386.1 um
   * - :doc:`collar_mode`
     - ``bm25_unit``
     - 04dc5a8
     - ECO (flow 81d9329); the trim round's one-corner tables on the ECO's routed result, sign-off constraints, flow extraction
     - -48.8
     - not computed
     - -26.8 (FF, func and shift)
     - not reported
     - 0
     - 832.9 x 386.1 um
   * - :doc:`collar_mode`
     - ``bm25_unit``
     - 04dc5a8
     - trim round (flow 81d9329), both routings; its plan predicts port skew of 85.8 ps at SS; the flow's own report, both corners in one session; sign-off not run
     - -53.2
     - -310.2
     - -21.9
     - not reported
     - 9
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - ``make signoff`` from an empty build folder at commit 8f7f3b6, sign-off figures read from its report (not repeated here)
     - -47.4
     - -175.6 (func, SS)
     - -26.0
     - not reported
     - not reported
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - tree stage, delay step aimed at the balancing's target (not kept); the flow's own report, both corners in one session
     - -47.1
     - -2,147.9
     - -46.4
     - not run
     - not run
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - tree stage, delay step aimed at the port registers' mean, repair free to swap clock buffers (not kept); the flow's own report
     - -75.3
     - -5,728.0
     - -51.6
     - not run
     - not run
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - tree stage, flow 67d3c6f (delay step aimed at the port mean, clock buffers held); the flow's own report
     - -43.2
     - -1,194.7
     - -51.3
     - not run
     - not run
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - global route after its repair, flow 67d3c6f; the flow's own report
     - -8.3
     - -12.9
     - -38.3
     - 0
     - not run
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - repair on the routed estimate and full global route, flow 67d3c6f; the flow's own report
     - -48.3
     - -1,379.8
     - -26.7
     - 0
     - not run
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - detailed routing and slew stage, flow 67d3c6f; the flow's own report, both corners in one session
     - -71.3
     - -819.3
     - -54.8 (FF)
     - 0
     - 1
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - ECO stage's one-corner tables on the routed top, flow 67d3c6f, sign-off constraints, flow extraction; port skew 75.9 ps at SS (7 over), 45.1 at TT
     - -84.0
     - not computed
     - -54.8 (FF, func and shift)
     - 0
     - 1
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - trim round's one-corner tables on the ECO's routed result, flow 67d3c6f; port skew 74.9 ps at SS (7 over), 44.2 at TT
     - -27.1
     - not computed
     - -28.4 (SS)
     - 0
     - 0
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - trim round, flow 67d3c6f; the flow's own report, both corners in one session
     - -3.4
     - -6.8
     - -18.2
     - 0
     - 5
     - 832.9 x 386.1 um
   * - :doc:`early_sinks`
     - ``bm25_unit``
     - 04dc5a8
     - sign-off run at commit 0572b0f with ``--record``; SIGNOFF FAIL on ``slack`` and on stale pending rows; port skew 43.8 ps at SS
     - -3.4
     - -6.8 (func, SS)
     - -18.2 (FF)
     - 0
     - routing check passed
     - 832.9 x 386.1 um
