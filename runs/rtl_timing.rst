Top-level setup misses traced to RTL and synthesis
==================================================

The routed top of :doc:`unit_balance` missed setup by up to 129.6 ps at 453
endpoints in the sign-off run (func and bist, SS). Grouped by the unit that
holds the endpoint, the misses were::

   setup u_status                 2   -129.5
   setup u_subbeat_west          30   -112.7
   setup u_slice                181   -100.3
   setup u_subbeat_east          30    -93.0
   setup g_leaf_queue[4].u_queue 60    -65.6
   setup g_leaf_queue[5].u_queue 93    -63.2
   setup u_router                15    -45.1

Causes
------

``u_status`` took the 80 fail bits of the partitions straight into one OR
and one 80-way select, from partition ports that span the whole die::

   Startpoint: u_part4 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_status/mbist_sel_fail$_SDFF_PP0_
   -0.1295   slack (VIOLATED)

The clock gates of both sub-beat copies and of the register slice took
their enables from the router's issue decision, which runs through the
beat decode, the per-partition counts and the credit compare. That path
had 17 cell levels, with RVT XNOR2 cells of 80 ps among them, and then
crossed 220 um of spine to the west sub-beat copy::

   Startpoint: u_slice/out_data[512]$_DFF_P_
   Endpoint: u_subbeat_west/u_data_gate/u_icg_13
   -0.1127   slack (VIOLATED)

The stream inputs reach the slice registers through the segment tally
after the 400 ps port budget, 508 ps of logic and wire against 418 ps
left. The merge queues of the leaf nodes put the pop on the data select of
every entry, about 180 selects a queue.

Synthesis mapped all of this with ABC's delay target at the full period
(``abc -D 1000``), so none of these cones was mapped for speed.

Fixes
-----

Each change keeps the posting latency at 15 cycles.

* ``unit_status`` reduces each partition's status to three registered
  bits (done, any fail, and the fail bit that ``mbist_sel`` picks) before
  they are combined. The BIST status reaches its pins one cycle later
  (``bist_cycles`` 2,569 became 2,570). A first version registered all 88
  done and fail bits; the top then had 8,041 flops, and the scan stitch
  stopped on chains of 2,010 and 2,011 flops against the limit of 2,000.
  With three bits a partition the top has 7,977.
* ``spine_stage`` takes a separate load enable. The sub-beat copies load
  whenever the slice holds a beat, so their gates' enable is a register;
  the valid flag alone says whether a sub-beat was issued.
* ``axis_skid`` loads its skid entry whenever ready is high and the head
  is full, and its head entry without regard to the stream's valid. Ready
  and the valid flags still decide which entry holds a beat.
* ``merge_queue`` selects shift or push from the valid flags alone, since
  valid entries always form a run from the head. An assertion now checks
  that run.
* Synthesis of the top maps with a delay target of 350 ps
  (``UNIT_ABC_DELAY``).

The tally is unchanged. It is now kept in the router's placement region
with the slice.

Figures
-------

Synthesis alone, OpenSTA at SS with ideal clocks and no wires
(``constraints/bm25_unit_flow.sdc``, func case analysis), on the RTL before
the changes above:

==============  ==========  ============  ===========
ABC target      WNS (ps)    TNS (ps)      SLVT share
==============  ==========  ============  ===========
1000 ps         -177.1      -5,071.5      4.1%
500 ps          -59.7       -154.4        5.6%
350 ps          +133.0      0             9.7%
==============  ==========  ============  ===========

With the RTL changes as well, 350 ps gave +129.2 ps (in_ready of the
slice) and 250 ps +134.4 ps, with 10.1% and 11.5% SLVT, so 350 ps was
kept. The cell count of the top's logic barely moved. The unit bench, the
mutants and coverage pass on the changed RTL, with 14.35 postings a cycle
and a posting latency of 15 cycles.

These figures are before placement and routing. The routed result is in
the run table.

The top run on these changes
----------------------------

``make unit-final`` (8 threads, flow of commit 421edee, on the partition of
:doc:`part_route`) ran through placement and the clock tree and stopped in
global routing.

Placement reached WNS -0.4 ps with ideal clocks. After the tree, setup was
-132.5 ps (TNS -15,244.7 ps) and hold -58.8 ps. The worst paths are now the
stream inputs into the slice, and the cause is the spread of the port
registers' clock, not logic. The input budget counts from the mean arrival
at the port registers (733.2 ps), and some slice registers are clocked at
590.1 ps::

   733.2  733.2   clock network delay (propagated)
   400.0 1133.2 ^ input external delay
   ...
   590.1 1590.1   clock network delay (propagated)
   -132.5   slack (VIOLATED)

The port registers' clock spread from 653 to 827 ps in the placement
estimate. Their gates hang on leaf nets of the tree, and the balance script
moves a leaf's buffer as a whole, so a gate 70 ps off the leaf's average
stays where it is. Letting gates on leaves move on their own was tried on
the same placed database: the passes moved 483, 336, 220 and 178 sinks and
the spread grew to -264 to +150 ps, so that change was dropped.

Global routing stopped in the repair, inside the incremental route::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (32, 352) usage=65535 limit=3400

This is the same edge counter that gave the false 1.9 million overflow in
:doc:`unit_balance`. The unit's global-route stage now repairs on
placement parasitics without the incremental route, since the reroute stage
routes the whole design again afterwards. That change has not run yet.

The slice's port skew is the next fix, and with it the hold repair, which
stopped at -58.8 ps after 140 buffers.
