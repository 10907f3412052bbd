Partition with a fanout limit of 40, from an empty build
========================================================

The machine was replaced again, so the partition was built from committed
files, ``make part-final`` at 8 threads, on the flow of commit 6901961 and
the partition RTL of commit 421edee. The one change against
:doc:`part_margin` is ``set_max_fanout 40`` in the partition's flow SDC.
That run stayed open only on the fast-corner slew of the 29 loads of one
60-load net, whose routed wire the global-route estimate did not show.

Cause and fix
-------------

Read in :doc:`part_margin`: the net had 60 loads over 39 x 15 um, about
120 um of M2 to M4 wire and 304 vias, and its far loads reached 335.8 ps
at FF against the limit of 320. A limit on fanout is the plain way to keep
repair from building such a net. At 40 loads it acts early: the placer's
own repair found 181 fanout violations in global placement
(``3_1_gpl.log``, RSZ-0035). After the tree and the global route's repair no
signal net in the partition has more than 40 loads (read on
``5_1_grt.odb`` by a count of each net's instance pins). The slew stage on
the routed database then found one driver to swap and no pin over its
300 ps target::

   swapped _37251_: NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_SL
   slew swap: 1 drivers to SLVT, 0 pins still over 300 ps

Stages
------

======================================  ==============  ==============
stage                                   setup (ps)      hold (ps)
======================================  ==============  ==============
placement, after repair                 -4.4            +12.4 (ideal)
tree, before repair                     -93.6           -58.1
tree, after repair                      -2.8            +12.3
global route, before repair, routed     -45.8           +7.5
global route, after repair, routed      -4.8            +17.1
final, flow's report, extracted         +7.5            +7.0
sign-off, extracted                     +7.5            +4.2
======================================  ==============  ==============

Detailed routing took 83 minutes (21.8 GB at its peak), while the top's
reroute stage shared the machine. Its markers went 19,038 after the first
pass, 3,560, 2,831, 100, 5, 4, 4 and 0. The whole partition, synthesis to
GDS, took 101 minutes of stage time.

Sign-off
--------

The first full ``signoff run`` of this database (``-j 6``) passed 27
checks and failed only ``electrical`` on its pending row, under which
nothing failed any more::

   FAIL  electrical   19 of 20 items passed, 743 s
           fail pending/slew/*: nothing fails under the pending row bm25_part:electrical:slew/*: remove the row

The row was removed and the run repeated with ``--record``; its verdict
and figures are below.

The second run (``-j 4``, ``--record``) passed every check that had
something to judge::

   SIGNOFF PASS bm25_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``record`` is not applicable in a run that writes the figures; they are
now those of this run in ``runs/signoff.csv``. ``drc`` ran the deck on 60
of the die's 300 windows, as the command draws them, and set aside 21,585
markers in 12 rules that stock blocks break too.

Own checks on the same database: ``scripts/check_floorplan.sh`` misses
utilization at 54.2% routed against the 53% that the outline was sized
for, and passes the rest (SLVT 2.7% of 55,360 cells, four chains of 1,700
to 1,701 flops).

==========================  ===================  ===================
figure                      :doc:`part_margin`   this run
==========================  ===================  ===================
setup, sign-off             +9.2 ps              +7.5 ps
hold, sign-off              +6.5 ps              +4.2 ps
data pin slew, FF           338.3 ps on 29 pins  within limit
power, workload             66.358 mW            66.231 mW
cell area                   6,889.1 um2          6,933.4 um2
cells in the final netlist  51,323               51,108
detailed route              153 min              83 min
==========================  ===================  ===================
