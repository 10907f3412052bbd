Top on the routed partition's views with the second power grid
==============================================================

The first top sign-off (:doc:`unit_views`) failed ``drc`` on its power
grid, ``gatesim`` on an assertion during reset, and ``rtl`` on one
register group. This record covers the changes made for those three, and
a build of both levels from an empty build on them, with the top laid out
on the routed partition's views as ``make signoff`` does.

Power grid of the top (commit 371ce77)
--------------------------------------

The first top's grid broke three rules that the sign-off ``drc`` deck
checks and the flow does not:

- V8 spacing (441,792 markers): the grid's stacked vias from M6 to M9
  were drawn as cut arrays at the M6 to M7 pitch of 0.078 um; V8 needs
  0.114 um.
- M7 width (475 markers): the M7 landing pads of those stacks took the
  width of the 2 um-plus M9 straps above them, and M7 allows at most
  640 nm across.
- M9 width (32 markers): straps wider than 2 um.

The grid of ``flow/unit/pdn.tcl`` now has no M6 to M9 stacks at all. Power
goes M6 to M7 to M8 to M9 through straps on each layer, with cut pitches
of 0.078 um (M6 to M7, M7 to M8) and 0.114 um (M8 to M9):

- M9: under each bump column (columns every 25 um from 12.5 um, VDD
  first), a group of five 2 um straps at 3.5 um pitch, one
  ``add_pdn_stripe -nets`` per group.
- M7: 0.544 um pairs every 25 um over the core, and one pair in each
  vertical channel between partition columns.
- M8: 2 um pairs at 12 um pitch, only over the spine and the north and
  south margins, where no partition sits. The spans are computed from the
  partitions' boxes.
- Partitions: M7 pairs at their pin centres, M8 at 2.0 um pitch 6, and
  M6 to M7, M7 to M8, M8 to M9 connections.

Trials on the floorplan database, whose databases were lost with the
machine and so are not kept, gave these reasons for the choices:

- M8 over the whole die failed the grid's channel repair (``PDN-0179``),
  so M8 stays out of the partitions' area.
- With M6 to M9 stacks, the M7 pads of the stacks still took the M9 strap
  width, the cause of the M7 width markers.
- ``-max_columns`` on the stacks gave broken V6 cut arrays.

``scripts/power_sources.py`` wrote the bump array of the configuration
again from the new straps: 85 VDD and 80 VSS straps, 680 and 640 feed
points, one under each bump on each strap.

Gate-level runs during reset (commit c548105)
---------------------------------------------

The first top's ``gatesim`` failed from one random start in each netlist:
the partition heap's ``result credit overflow`` check fired at 4 ns, while
the bench still held ``rst_n`` low. An RTL build of the bench in Verilator
with random initial state (``--x-initial unique``,
``+verilator+rand+reset+2``) reproduced it from 9 of 60 starts of the
``bist`` test: credit checks in the heap, the merge node, the router and
the intake fired at 2 to 4 ns. The reset stages ahead of a module, four at
most in a partition, start at random, and can pulse the module's reset
before the real reset arrives; the checks armed on the first reset cycle
and so ran from an arbitrary state.

The checks of nine modules (``axis_skid``, ``bank_queue``, ``merge_node``,
``merge_queue``, ``part_intake``, ``post_router``, ``result_queue``,
``score_lane``, ``topk_heap``) now arm after six consecutive reset cycles.
The real reset is at least eight cycles long, so a run of six includes it.
With that change all 60 random starts of ``bist`` and all 64 of eight
other tests pass in that build, and ``make function`` passes at both
levels. The checks are outside synthesis: both synthesised netlists were
compared byte for byte with those before the change and are identical.

The sign-off ``rtl`` difference
-------------------------------

The ``rtl`` check reads the RTL flattened and optimised
(``opt -full``), and compares each register group's next state with the
synthesised netlist, which keeps its hierarchy. In the flattened RTL, key
bit 1 of the entries of the inner queues ``g_inner_queue[4]`` and
``g_inner_queue[5]`` is a constant: the key's low three bits are the
partition number, node 4 merges columns 0 and 1 (partitions 0, 1, 4 and 5,
bit 1 always 0) and node 5 columns 2 and 3 (partitions 2, 3, 6 and 7,
always 1). These entry registers have no reset and load a constant, so
the flattened read replaces them by the constant. In the netlist the queue
is a module of its own whose data is a port, so the register stays. Only
the constant-1 group is reported. The two synthesised queue modules are
identical after renaming.

This reading comes from the flattened RTL as written out by Yosys with the
same commands; it does not explain why the constant-0 group and the
constant key bits of queues 0 to 3 are not reported. The RTL has not been
changed for it: a change would be to leave the constant key bits out of
the stored queue entries, which alters the netlist, and the item stays
open in ``signoff/pending``.

This build
----------

Both levels were built from an empty build with ``make unit-final``
(8 threads), which makes the partition first and the top's views from the
routed partition, one corner a session. One Makefile fault showed on the
way, and one Makefile change was made during the run:

- Made as a prerequisite of a top target, the partition's stages inherited
  the top's ``LEVEL_VIEWS`` and its tree stage stopped on the top's missing
  views (commit 234d6bb). Earlier builds had made the partition with a
  ``make part-final`` of its own.
- The top's detailed routing now has a pinned thread count of its own,
  14, as it runs alone on the machine (commit 3d3e9e1). The other stages
  stay at 8. The make run was stopped as its detailed routing started at
  8 threads and started again, so the stage ran once, at 14.

Partition
~~~~~~~~~

The partition came out as in :doc:`part_fanout`: setup +7.5 ps, hold
+7.0 ps in the final stage's report, 51,108 cells, and detailed routing went
from 19,038 markers after its first pass to 0 after its eighth (80
minutes, 22.6 GB). Its full
``signoff run`` (``-j 6``, ``--record``) ends::

   SIGNOFF PASS bm25_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +7.5 ps, hold +4.2 ps and 66.2 mW, the figures already in
``runs/signoff.csv``. Its views give a mean clock arrival at the port
registers of 301.5 ps (slow), 227.8 ps (typical) and 185.4 ps (fast).

Top, to global route
~~~~~~~~~~~~~~~~~~~~

Figures are each stage's own report, the worst of the slow and fast
corners, on placement parasitics unless the row says routed:

======================================  ==============  ==============  ==========
stage                                   setup (ps)      TNS (ps)        hold (ps)
======================================  ==============  ==============  ==========
placement, after repair                 -3.4            -8.5            +13.5
tree, before repair                     -165.4          -12,988.3       -125.1
tree, after repair (1,575 hold buffers) -92.9           -9,486.8        -58.2
global route, before repair, routed     -241.9          -27,667.3       -104.0
global route, after repair              -9.5            -28.9           +19.6
reroute, first full route, routed       -182.3          -4,531.3        -53.6
reroute, second full route, routed      -41.7           -420.6          +2.3
reroute, final global route, routed     -22.9           -236.9          -1.2
======================================  ==============  ==============  ==========

The reroute stage's repair added 574 hold buffers. The final global route
holds 963,664 um with no overflow on any layer. Stage times: floorplan
with the power grid 212 s, placement 2 minutes, tree 14 minutes, global
route 9 minutes, reroute 33 minutes.

The tree stage's balancing, from its log::

   clock balance pass 1: target 754.5 ps, ports 872.1 ps (1346), sinks -99.1 to 162.6 ps off, 257 moved, 88 buffers removed
   clock balance pass 4: target 754.5 ps, ports 752.5 ps (1346), sinks -77.1 to 82.7 ps off, 67 moved, 1 buffers removed

Top, detailed routing and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing (14 threads, 30 passes at most) took 62 minutes at a
peak of 18.0 GB: 12,670 markers after the first pass (16 minutes), then
1,582, 1,078 and 70, and one from the fifth pass to the thirtieth::

   violation type: Metal Spacing
           srcs: obstruction: (seven) net:net4648
           bbox = (258.2270, 193.3920) - (258.2900, 193.4160) on Layer M4

``net4648`` joins two wire buffers of the spine (``wire4653`` at
257.1, 192.8 um drives ``wire4652``). The route holds 880,520 um of wire,
2,788 um of it on M7. The first top had 255 ``Rect Only`` markers on M7
at this point; with the test nets at the default width there are none.

The slew stage found 110 pins over its 300 ps target, swapped 38 drivers
to SLVT and left 82 over. The final stage's own report reads setup
-98.2 ps (TNS -16,093.7 ps) and hold -18.6 ps on the flow's constraints,
and the worst slews are the nets from the south ``scan_in`` ports to their
first buffer, up to 695.3 ps at ``wire25202/A``: the ports sit on the
south edge (y = 0, on M7), the lower partitions fill y = 10.0 to 151.2 um,
and the first buffer stands in the spine at y = 152.8 um, so the port
drives about 150 um of M7 over a partition alone. The final database
holds 53,349 cells at the top (7,981 flops, 500 clock gates, SLVT 4.4%)
in a die of 826.0 x 382.9 um.

.. image:: bm25_unit_route.png

The routed top, drawn from its GDS by ``scripts/gds_picture.py`` with
M4 blue, M5 green, M6 red, M7 orange, M8 purple and M9 cyan: the spine
across the middle, the eight partitions above and below it.

Sign-off of the top
-------------------

The full ``signoff run`` of the top (``-j 10``, ``--record``) took 55
minutes, ``drc`` most of it (3,116 s). Results:

==============  =======  ================================================================
check           result   figure
==============  =======  ================================================================
slack           open     setup -56.9 ps at SS on 190 of 19,685 endpoints, TNS -3,474 ps
                         (``m_axis_tready`` to ``u_root/u_queue/g_entry[1].data[16]``);
                         hold -18.6 ps at FF on 39 (``g_leaf_queue[1].u_queue/credit`` to
                         ``u_part1/res_ready``), in func, shift and bist alike
clocks          open     port registers up to 67.3 ps from their mean at SS (limit 50) on
                         747 of 1,347 (``u_slice/skid_data[466]`` at 546.4 ps, mean
                         613.7 ps); clock slew passes
electrical      open     42 pins over 320 ps at SS, 25 at TT and FF, up to 695.3 ps at
                         ``wire25202/A`` (the south ``scan_in`` nets)
rtl             open     ``g_inner_queue[5].u_queue.data_chain``, as in the first run
routing         open     one M4 spacing marker, ``net4648`` against an obstruction
drc             pass*    0 markers judged on 648 of the die's 3,237 windows; 255,747 in
                         17 rules that stock blocks break too were set aside
lvs             pass*    the three shorts of the first run are gone
gatesim         pass*    every run on both netlists
macros          pass*    the partition LEF is the one the top was laid out with
record          pass*    17 figures written to ``runs/signoff.csv``, not compared
ir              pass     1.81% on VSS (12.7 mV at ``u_part6``), 1.12% on VDD (7.81 mV at
                         ``u_part7``), limit 2%, at 548.5 mW
levels          pass     on the partition's SIGNOFF PASS of this build
==============  =======  ================================================================

\* The check's own items passed; it failed only on its pending row from the
first top sign-off, under which nothing failed any more. Those five rows
are removed. lock, size, placement, design, structure, equiv, bench,
crossings, parasitics, corners, coverage, grid, power, constrained,
exceptions, sdc, mutants and goals passed. The command's verdict::

   SIGNOFF FAIL bm25_unit (not signed off): 20 passed; failed: gatesim, macros, drc, lvs, record; open: rtl, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

A run of ``gatesim``, ``macros`` and ``lvs`` alone (``--only``, out of
``build/signoff/unit_recheck``) then passed all three without their rows.
``record`` errs in such a run (``the checks that ran gave no figure``),
and ``drc`` takes 52 minutes, so neither was run again: a whole run on
the shorter pending list, which should end SIGNOFF OPEN, has not been
made.

Readings, as far as they go:

- Setup. The port delays of ``m_axis_tready`` count from
  ``u_router/u_idf/g_term[30].value[13]``, clocked at 656.3 ps; the root
  queue's entry registers are clocked at 595.8 ps, 60 ps earlier, through
  their entry gates. The data path is 440 ps, of which about 250 ps are
  eight hold buffers (``hold24162``, ``hold24163``, ``hold14168``, ...)
  that the flow's hold repair put on it. Why the flow needed them on a
  path whose input delay is 500 ps has not been read. The final stage's
  own report, on the flow's constraints, read -98.2 ps on the same path.
- Clocks. The tree stage left the port registers' mean at 752.5 ps
  against a target of 754.5 ps on placement parasitics. On the routed
  tree at SS their mean is 613.7 ps and 747 of them lie more than 50 ps
  from it, so the routed tree spreads what the placement estimate had
  balanced.
- Hold. The 39 endpoints are the partitions' ``res_ready`` pins, fed by
  the leaf queues' credit registers beside them. The ECO stage on the
  routed database is not in the chain to the final stage.
- Slew. The south ``scan_in`` ports, on M7 at the die's south edge, reach
  their first buffer only in the spine, where the rows are: about 150 um
  of M7 over a lower partition, driven by the port alone. A buffer at each
  port in the south margin, or pins that do not face a partition, is the
  fix; neither has been made, and either reruns the top from its
  floorplan.
- The grid. Its V8 spacing, M7 width and M9 width markers are gone in the
  windows checked, and the IR drop rose from 1.45% to 1.81% (VSS, now the
  worse net).

Own checks on the same databases:

- ``scripts/flat_timing.tcl``: func setup -83.6 ps at the slow corner
  (``m_axis_tready`` into the root queue), bist -82.3 ps, shift passes
  setup; hold -33.5 ps at the fast corner in every mode (leaf queue 1 into
  ``u_part1/res_ready_q``), +8.7 ps at the slow corner; SRAM paths +87.5 ps
  (at least 25). The first top read -153.0 and -60.6 ps.
- ``scripts/scan_shift/scan_shift.py``: all 36 chains shift on both routed
  netlists (PASS).
- ``scripts/check_floorplan.sh``: the top passes (826.0 x 382.9 um, SLVT
  3.9%, chains of 1,995 to 1,996); the partition misses only its
  utilization, 54.2% routed against 53%.
- ``scripts/power_sources.py --check``: passes, 85 VDD straps with 680 feed
  points and 80 VSS straps with 640.
- ``scripts/xcheck_reset.sh``: passes on the RTL.

These were run by hand, side by side with the top's sign-off, with the
same commands that ``make signoff`` ran one after the other then.

make signoff as one command
---------------------------

In a later session, with the ECO of :doc:`unit_eco` out of the chain
again, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (commit bccf553)
ran on these databases as one command: the partition was up to date, the
top's final stage was made again from the slew stage (netlist byte for
byte the same, the same final report: -98.2 ps, -16,093.7 ps, -18.6 ps),
the partition's sign-off ran, then the top's, with the own checks beside
them. Results:

- ``bm25_part``: SIGNOFF PASS, the same figures (runs/signoff.csv
  unchanged).
- ``bm25_unit``: SIGNOFF OPEN, 24 passed; open: rtl, routing, slack,
  clocks, electrical, each on its pending row with the figures above;
  ``levels`` passed (the partition's run had ended first); ``drc`` passed
  on the same 648 windows (3,333 s, 255,747 stock markers set aside);
  ``record`` wrote the same 17 figures (runs/signoff.csv unchanged). The
  step summary read "PASS" for this run, since the command ends 0 on OPEN;
  the summary now takes the verdict line.
- Own checks: the same figures as above (flat timing FAIL on setup and
  hold, scan shift, four-state reset, top floorplan and bump array PASS,
  partition floorplan FAIL on utilization).
