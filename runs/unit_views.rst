Top on early partition views, routed and signed off, and a second top on the routed partition's views
=====================================================================================================

Both levels had to be built again from an empty build. So that the top
could be routed in the same build time as the partition, the top was
started on views of the partition's global-route database
(``UNIT_PART_STAGE=5_1_grt``) while the partition itself went on to
detailed routing (:doc:`part_fanout`). This is a short cut that ``make signoff`` does not
take: there the top's views always come from the routed partition. Once
the partition was routed, a second top (build ``v6``) was started on its
final views, to see what the short cut costs.

Both tops use the top RTL of commit f039d4f, 8 threads, and the flow of
commit 2a73316 up to global route.

Views and clock latency
-----------------------

The views of the partition's global-route database take the clock tree's
wires from the placement estimate (``set_wire_rc -clock -layer M5``). The
mean clock arrival at the partition's port registers, which the top's tree
aims at, came out well below the routed partition's:

=========  ===========================  ===========================
corner     views from global route      views from the routed
                                        partition (extracted)
=========  ===========================  ===========================
slow       204.1 ps                     301.5 ps
typical    149.8 ps                     227.8 ps
fast       119.4 ps                     185.4 ps
=========  ===========================  ===========================

So the first top's tree aims its registers about 97 ps early at the slow
corner against the routed partition (balance target 657.2 ps against
754.5 ps in the second top). Its sign-off below uses the routed
partition's views, as sign-off must, and so sees that skew at every
boundary path. The abstract LEF differs too: the routed partition's
obstructions reach down to 0.139 um from its south edge, the early one's
to 2.137 um.

The lesson for the flow: the partition's early views are no stand-in for
clock latency, and the top must wait for the routed partition, as the
Makefile has it.

First top, on the early views
-----------------------------

======================================  ==============  ==============  ==========
stage                                   setup (ps)      TNS (ps)        hold (ps)
======================================  ==============  ==============  ==========
placement, after repair                 -3.4            -8.5            +13.5
tree, before repair                     -125.6          -11,134.7       -118.1
tree, after repair (694 hold buffers)   -69.9           -3,695.9        -49.3
global route, before repair, routed     -191.1          -14,792.2       -56.1
global route, after repair, placement   -6.2            -14.0           +20.0
reroute, first full route               -151.3          -4,642.8        -1.3
reroute, second full route              -91.0           -973.0          +4.5
reroute, final global route             -94.3           -1,179.8        -4.5
======================================  ==============  ==============  ==========

The reroute stage's repair round on the routed estimate stopped in its
first attempt, at the first pass of ``repair_timing``::

   0* | ... | -151.349 | -75456.9 | -4374.4 | 215 | g_column\[3\].u_spine/load$_SDFF_PP0_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (39, 318) usage=65535 limit=3400

as the second round had stopped in :doc:`unit_repair`, although every
non-default rule was lifted. The round now runs without an incremental
route (commit 2a73316): the nets it changes get no route of their own
until the next full route. On its own estimate it took setup to -16.5 ps
and added 137 hold buffers; the next full route read -91.0 ps, against
-65.0 ps in :doc:`unit_repair` with the incremental route. The slew repair
on placement parasitics then buffered 1,123 nets, and the final global
route (958,698 um, no overflow) still shows 20 wire-buffer inputs over the
320 ps limit, up to 470.4 ps at ``wire21631/A``.

Detailed routing (30 passes at most, commit 2a73316) went 12,934 markers
after the first pass (33 minutes), 1,770, 1,192 and 289. Of those 289, 255
were ``Rect Only`` on M7::

   Viol/Layer          M2     M3     V3     M4     V4     M7
   Rect Only            0      0      0      0      0    255

They lie on the 85 south test nets that the reroute stage put on a 0.16 um
rule. M7 allows rectangles only (``LEF58_RECTONLY`` in the technology
LEF), and a wide wire with the vias at its ends is not one. These are the
255 markers that stood from the fifth pass to at least the 54th in
:doc:`unit_clock`. The rule was taken out of the flow (commit 2a34f40), so
those nets route at the default width and their slew shows in
``electrical``.

Detailed routing ran its 30 passes in 125 minutes (15.6 GB at its peak):
12,934 markers, then 1,770, 1,192, 289, 271, 266 and 255 from the seventh
pass to the last, all of them the M7 ``Rect Only`` markers; passes with
only those took 20 to 40 seconds each. The route holds 876,556 um of wire.

The slew stage stopped at first on an output port among its violators::

   [ERROR STA-0363] pin 'scan_out[28]' not found.

It now follows a port to its driver through the port's net (commit
368cef6), and swapped 14 drivers to SLVT, leaving 10 pins over its 300 ps
target: seven ``scan_out`` buffers that are SLVT already, inverters of the
spine that are SLVT already, and two wire buffers driven straight from
ports. The final stage's own report, still on the early views, read setup
-22.4 ps (TNS -312.6 ps, ``m_axis_tready`` into the root queue) and hold
-38.8 ps.

Sign-off of the first top
-------------------------

Before the run the views in ``build/bm25_unit/views`` were replaced by
those written from the routed partition, one corner a session, so the
full ``signoff run`` (``-j 10``) judged the top with the partition as it
is. Results:

==============  =======  ================================================================
check           result   figure
==============  =======  ================================================================
slack           open     setup -54.8 ps at SS on 62 endpoints (``u_part1/mbist_fail[0]``
                         to ``u_root/stage_data[10]``); hold -50.0 ps at SS on 121
                         (``u_start/start_pulse[2]`` to ``u_part2/mbist_start``), -45.0 ps
                         at FF on 530 (column spine to ``u_part5/post_mask[14]``)
clocks          open     port registers up to 77.3 ps from their mean at SS (limit 50),
                         147 of 1,347, in the root queue; clock slew passes
electrical      open     one pin, ``wire5340/A``, at 352.9 ps against 320
gatesim         fail     the partition heap's credit check fires at 4 ns from one random
                         start in each netlist (seed 2 synthesised, seed 3 final)
macros          fail     12 obstruction layers of the partition LEF differ from the LEF
                         the top was laid out with
rtl             fail     one register group's next state differs from the RTL:
                         ``g_inner_queue[5].u_queue.data_chain``
lvs             fail     3 shorts: ``scan_out[8]``, ``scan_out[22]`` with ``scan_out[6]``,
                         and ``scan_out[13]``, each into a partition of the lower row
routing         fail     255 ``Rect Only`` markers on M7
ir              pass     1.45% on VDD (10.1 mV at ``u_part4``) and 1.18% on VSS at
                         547.0 mW, limit 2%; the row for the old 30% drop was removed
drc             fail     on 648 of the die's 3,237 windows: 441,792 V8 spacing (the
                         grid's M6 to M9 via stacks at a cut pitch of 0.078 um), 475
                         M7 wider than 640 nm across and 32 M9 wider than 2 um (grid),
                         34 M7 bends and 34 M7 widths at the south edge (the 0.16 um
                         rule), one M4 bend; 453,782 markers in 19 rules that stock
                         blocks break too were set aside by the command
levels          pass     on the partition's SIGNOFF PASS; the stale row was removed
record          error    ``runs/signoff.csv`` has no row for the top, and this run was
                         not made with ``--record``
==============  =======  ================================================================

lock, size, placement, design, structure, equiv, bench, coverage,
crossings, parasitics, grid, corners, power, constrained, exceptions, sdc
mutants and goals passed. This is the first run of ``gatesim``, ``rtl``
and ``drc`` on the top. The command's verdict::

   SIGNOFF FAIL bm25_unit (not signed off): 18 passed; failed: gatesim, rtl, macros, routing, ir, drc, lvs, levels, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``ir`` and ``levels`` failed only on pending rows under which nothing
failed any more; those rows were removed. The run took 60 minutes,
``drc`` most of it.

Readings, as far as they go:

- The three shorts and the LEF difference come from the short cut. The
  routed partition's obstructions reach 2 um further south than the early
  LEF's, and the top's ``scan_out`` wires ran in that strip.
- Much of the hold miss lies on paths into the partitions
  (``mbist_start``, ``post_mask``), where the top's registers are clocked
  for a partition latency about 97 ps shorter than the routed one.
- The heap's check in ``gatesim`` starts once it has seen a reset. The
  assertion fires at 4 ns, while the bench still holds ``rst_n`` low; a
  random start of the reset stages between ``rst_n`` and the partition
  can give a short reset pulse first. This is read from the time stamp and
  the reset chain in the RTL; no trace was read.
- ``rtl``'s difference was not read further.

Own checks on the same databases: ``scripts/flat_timing.tcl`` reads func
setup -153.0 ps at the slow corner (``m_axis_tready`` into the root
queue), bist setup -150.6 ps, hold -60.4 ps slow and -60.6 ps fast, shift
hold -60.4 and -52.0 ps, and SRAM paths at +87.5 ps (at least 25). The flat run's worst
setup path, ``m_axis_tready`` into ``u_root/u_queue/g_entry[2].data[45]``,
reads -43.5 ps in the sign-off run. Both runs take the port delays from
the register nearest the mean clock arrival (``at_mean_arrival``). In the
sign-off run the partition is a Liberty cell, so that mean covers the
top's registers, and the input launches at 575.6 ps; in the flat run it
covers the partitions' registers too, which arrive late here because of
the short cut, and the input launches at 692.1 ps. Those 116.5 ps are the
gap between the two runs on this path.
``scripts/scan_shift/scan_shift.py`` shifts all 36 chains on both routed
netlists (SCAN SHIFT PASS). ``scripts/check_floorplan.sh`` passes the top
(outline 826.0 x 382.9 um, SLVT 4.1%, chains of 1,995 to 1,996), and
``scripts/power_sources.py --check`` passes (128 VDD and 136 VSS bumps).
``scripts/xcheck_reset.sh`` passes on the RTL.

Second top, on the routed partition's views
-------------------------------------------

======================================  ==============  ==============  ==========
stage                                   setup (ps)      TNS (ps)        hold (ps)
======================================  ==============  ==============  ==========
tree, before repair                     -165.4          -12,988.3       -125.1
tree, after repair (1,575 hold buffers) -92.9           -9,486.8        -58.2
global route, before repair, routed     -239.5          -27,244.6       -103.1
global route, after repair, placement   -9.5            -28.9           +19.6
reroute with the M7 rule, final route   -66.9           -1,081.2        -9.1
======================================  ==============  ==============  ==========

The tree needed more than twice the hold buffers, because the partition's
registers are clocked about 100 ps later than in the first top. After the
reroute stage with the M7 rule its final global route was better than the
first top's (-66.9 against -94.3 ps). The stage was then run again without
the rule, and detailed routing followed.

Without the M7 rule, detailed routing of the second top left 12,055
markers after its first pass (12,934 in the first top). It had not ended
when this record was written, so the second top has no routed figures
and no sign-off run.
