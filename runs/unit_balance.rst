Unit clock tree balance and first route
=======================================

The second full pass of ``bm25_unit`` (``make unit-final``, 8 threads, RTL
be7a1a5, flow of commit effc5e5), on the timing views of the
routed partition of :doc:`part_route`. It follows from the two faults that
:doc:`unit_route` found: registers clocked up to 400 ps apart, and global
route overflow in the channels.

Clock tree
----------

The tree builder treats a clock gate like a macro with no insertion delay.
It balanced the gates' clock pins against the partitions' ``clk`` pins,
whose views carry 323 ps of insertion, so every gated register came a gate
and a subtree after the free ones. Traced on the first run's database, the
gates' clock pins arrived at 500 to 852 ps, and their subtrees added 90 to
215 ps more.

Three changes went into the tree stage:

* Clock gates are split by placement (``flow/unit/gate_split.tcl``). A gate
  with more than 16 registers is copied, its registers grouped by halving
  their bounding box, and every gate is sized to ``ICGx4``. The 134 gates
  became 500.
* The builder's register tree starts beside the partitions' tree, behind a
  chain of 20 delay buffers. Its root is moved onto the partitions' tree at
  the arrival it had, and the chain is removed, so that the two share more of
  the path and on-chip variation counts on less of it.
* Clock gates, leaf buffers and registers on inner nets are re-hung, worst
  first, on a net of the ungated tree within 120 um whose arrival puts their
  registers at the partitions' port registers: the mean arrival at the
  partitions' ``clk`` pins plus the 310 ps that the slow view session
  measures at the partition's port registers. Four passes, each on fresh
  timing.

From the stage's log::

   register tree root: 441.1 ps wanted, on clknet_3_2_1_clk, 20 chain buffers removed
   clock balance pass 1: target 783.4 ps, sinks -75.5 to 170.1 ps off, 235 moved, 101 buffers removed
   clock balance pass 4: target 783.4 ps, sinks -99.8 to 35.1 ps off, 25 moved, 2 buffers removed

A trial on the same tree with a reach of 80 um and two passes left 66 flops
at 900 to 1,050 ps, because some groups found no net of the right arrival
within reach. After the stage's repair (which also buffers the long clock
wires and so moves every arrival) the unit's registers arrive as follows
at the slow corner:

=============================  ==================  ==================
figure                         first run           this run
=============================  ==================  ==================
register clock arrival         600 to 1,000 ps     624 to 794 ps
middle 98% of registers                            664 to 789 ps
partition ``clk`` pins         405 to 440 ps       384 to 477 ps
WNS after repair               -285.9 ps           -180.5 ps
TNS after repair               -51.7 ns            -29.8 ns
hold after repair              -3.8 ps             +2.8 ps
hold buffers                   6,918               6,014
stage run time                 46 min              18 min
=============================  ==================  ==================

What is left at the tree stage is not skew. The worst endpoints are the
enables of the register slice's split gates, whose one enable now drives 72
gates (-180.5 ps), and the BIST status register, which collects the sticky
fail bits of all 80 collars across the die in one cycle::

   u_slice/out_data[505]$_DFF_P_/QN  u_slice/u_skid_gate/u_icg_33/ENA  -180.50
   u_part0/mbist_fail[7]             u_status/mbist_fail$_SDFF_PP0_/D  -166.00

Rows and global route
---------------------

The standard-cell rows are now cut to the spine (``flow/unit/blocks.py``),
so that no cell can sit in the channels or the margins, and the unit's
legalization may move a cell 150 um vertically, which takes the buffers of
the south test pins and ``clk`` into the spine. Two faults came out on the
way:

* The scan swap rebuilt every flop as a new instance, which left the
  flop's spine region. With rows only in the spine, the 8,000 flops had only
  the gaps between the regions, and the placer diverged::

     [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum

  The swap now puts each new flop into its old flop's group
  (``flow/common/scan.py``). Before, the flops had floated into the
  channels.
* The synchronizer of ``mbist_start`` sat by its pin in the south margin,
  and its clock wire came 190 ps late.

Global route on the database after the tree, run again with ``-verbose`` to
get the table (the flow's stage prints none)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2446781        477156           19.50%             0 /  0 /  0
   M3             2925370        220816            7.55%             0 /  0 /  0
   M4             2707682        542548           20.04%             0 /  0 /  0
   M5             2579066        234607            9.10%             0 /  0 /  0
   M6             1863488        126978            6.81%             0 /  0 /  0
   M7             2088276          4692            0.22%             0 /  0 /  0
   Total         14610663       1606797           11.00%             0 /  0 /  0

against a total overflow of 140,435 in :doc:`unit_route`. There is no
overflow anywhere, so none next to the keep-out either (DR-11).

The stage then repairs on the routed estimate (50 buffers for slew, 159
for setup, 1,184 for hold) and routes the changed nets incrementally. Its
first run stopped there::

   [INFO RSZ-0032] Inserted 1184 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With the stop lifted for the unit (``flow/unit/global_route.tcl``) and the
table printed, the incremental route showed a fault of its own rather than
of the placement::

   M4             2707682       2113660           78.06%            65525 /  0 / 1572520
   M5             2579066        497102           19.27%             0 / 65525 / 262091
   M6             1863488        194390           10.43%            65531 /  0 / 65531
   Total         14610663       3511789           24.04%            131056 / 65525 / 1900142

Edges at 65,525 are not a placement that a 11% route could give. A full
global route of the same repaired database, run apart, had no overflow on
any layer (total demand 1,610,832, 11.03%). The unit now has a stage that
routes the whole design again after the repair (``flow/unit/reroute.tcl``),
and its detailed route reads those guides. The stage's figures::

   Total         14610663       1610832           11.03%             0 /  0 /  0
   worst slack max -224.4
   tns max -40054.5
   worst slack min -18.4

Setup at global route is held by three groups of paths, none of them skew:

* the BIST status register, with the fail bits of all 80 collars ORed
  across the die in one cycle (-224.4 ps);
* the stream inputs into the register slice through the beat tally, which
  counts the postings of the unregistered input beat, about 535 ps of logic
  behind the 400 ps input budget (-189.1 ps);
* the enables of the slice's split clock gates (-180 ps at the tree stage).

Each needs a change of RTL, for example the tally moved behind the input
register (a cycle of posting latency, which is already at its limit of
15) or a multicycle status read with its proof. The freeze admits such a
change on these reports. None was made in this run.

Detailed route and GDS
----------------------

Detailed routing took 92 minutes at a peak of 13.7 GB. Most of it went to
one worker of the first pass, which ran alone for about 50 minutes with
the pass at 30%. Which region it held was not traced. The router ended
clean::

   Completing 100% with 1002 violations.     (first pass)
   Completing 100% with 0 violations.
   [INFO DRT-0198] Complete detail routing.

The final stage wrote the database, the netlist, the SPEF and the GDS with
the eight routed partitions (``build/bm25_unit/6_final.gds``, 156 MB). On
the flow's own extraction:

=============================  ==============================
figure                         routed top
=============================  ==============================
setup, slow                    -150.4 ps, TNS -25.3 ns
hold, slow and fast            -9.7 ps and -46.8 ps
cells                          45,134 (7,953 flops, 500 gates)
SLVT share                     6.5%
router markers                 0
=============================  ==============================

Setup improved from global route by the extraction, as expected on this
kit, and the worst paths are the same three groups. The hold misses at the
fast corner are new after routing and are what the scripted ECO would take
once it converges.

Sign-off of the routed top
--------------------------

``signoff run signoff/bm25_unit.toml --only`` with every layout, logic and
timing check but ``drc``, ``gatesim`` and ``rtl``, which take the longest
at this size and were left for the next run (lock, design, bench,
mutants and coverage run in CI on every landing)::

   SIGNOFF FAIL bm25_unit (not signed off): 12 passed; failed: structure, crossings,
   power, ir, slack, clocks, electrical, levels, goals; not applicable: antenna

Passed: size, equiv, placement, macros, grid, routing, lvs, corners,
parasitics, constrained, exceptions and sdc. The misses by class:

=============  ==================================================================
check          what failed, and its cause
=============  ==================================================================
slack          setup -129.6 ps (func, bist; BIST status register), 453
               endpoints; hold -46.8 ps at FF (reset stage into a merge node's
               SI pin), 184 endpoints; ``mbist_start`` hold -35.2 ps in shift
clocks         clock-pin slew 198.5 ps at typical on 96 of 7,953 flops, from
               sinks re-hung up to 120 um from their new driver; port registers
               up to 63.7 ps from their mean (limit 50 ps), 121 of 1,347;
               latency 661 ps, skew 211 ps
electrical     slew over 320 ps on 56 pins at SS, the worst on long nets from
               port buffers (0.54 ns); repair at global route left them
structure      68 unread inputs (bits [31:27] of most postings, ``s_axis_tlast``,
               ``tuser[7:6]``), which the interface ignores; the configuration
               had no entry for them and now has one
crossings      the 32 partition chain inputs pass the top to the partitions'
               scan pins and had no entry in func and bist; now listed as static
power, ir      the configuration put 3 mW on ``fakeram_256x64``, which is no
               macro of the top; the partitions count with their own run's power,
               so the entry is removed, and a rerun of the two checks was started
levels         the partition's own run is FAIL (``signoff/pending``)
goals          the bench figures come from the bench check, which this run left out
=============  ==================================================================

The figures of the run: setup -0.130 ns, hold -0.047 ns, clock latency
0.661 ns, port skew 0.064 ns, placed cells 45,134, all levels' cells
310,599, die 826.0 x 382.9 um.

Flat timing
-----------

The project's flat timing (``scripts/flat_timing.tcl``: both final
netlists, each partition's SPEF by instance, one mode and corner a
session)::

   flat_timing func slow: setup -146.5 ps, hold -9.7 ps sram 134.9 ps, FAIL (setup, hold)
   flat_timing func fast: setup 103.9 ps, hold -46.8 ps sram 424.0 ps, FAIL (hold)
   flat_timing shift slow: setup 4331.2 ps, hold -39.0 ps, FAIL (hold)
   flat_timing shift fast: setup 4747.1 ps, hold -46.8 ps, FAIL (hold)
   flat_timing bist slow: setup -146.5 ps, hold -9.7 ps, FAIL (setup, hold)

The SRAM paths keep 134.9 ps of setup slack flat, collars included,
against the 25 ps the specification asks.

Power and IR drop
-----------------

With the configuration's SRAM entry removed (the configuration of the
commit that records this run), ``power`` and ``ir`` were run again on their
own::

   PASS  power        3 of 3 items passed, 197 s
         note: each bm25_part counts with the 66.23 mW of its own run
   FAIL  ir           0 of 2 items passed, 634 s
         fail drop/VSS: 30.271 % (at most 2), 212 mV at u_part7 (719.064, 302.697)
         fail drop/VDD: 28.354 % (at most 2), 198 mV at u_part4 (106.92, 302.313)
   figures: power_mw=544.59

The drop peaks inside the upper partitions, far beyond what the M8 and M9
mesh alone would give at this power, so the current probably reaches the
partitions through few connections between the top's grid and their M6
straps. That was not traced in this run.

Other checks of the project
---------------------------

=====================================  ==========================================
check                                  result on the routed databases
=====================================  ==========================================
scan shift, all 36 chains              PASS: 1,988 to 1,989 top flops a chain,
                                       1,700 to 1,701 partition flops, every
                                       scan flop on a complete chain
four-state reset (Icarus)              PASS
floorplan and scan targets, top        PASS; its pin-side fault had not been
                                       caught on the top, because the injected
                                       pin landed on the south edge where the
                                       top has pins. It now moves to the north
                                       edge and is caught
floorplan and scan targets, partition  PASS, 53% routed utilization
bump array against the database        PASS, 128 VDD and 136 VSS points
=====================================  ==========================================

Not run on the top in this pass: ``drc``, ``gatesim`` and ``rtl`` of the
sign-off command, and a whole ``signoff run`` with every check together.

.. image:: bm25_unit_route.png
