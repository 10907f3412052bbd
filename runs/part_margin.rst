Partition rebuilt from an empty build, with repair margins at global route
==========================================================================

The machine that held every earlier result was replaced, so the partition
was built again from committed files, ``make part-final`` at 8 threads, on
the flow of commit 3f2010f and the partition RTL of commit 421edee. The
only flow change against :doc:`part_tree` is the repair at global route,
which now keeps 10% of margin on slew and capacitance. It was meant to
catch the 60-load net of ``place6536`` that broke the slew limit in that
run.

Stages
------

======================================  ==============  ==============
stage                                   setup (ps)      hold (ps)
======================================  ==============  ==============
tree, after repair, placement           -3.4            -10.7
global route, before repair, routed     -50.6           -25.4
global route, after repair, routed      -0.4            +17.0
sign-off, extracted                     +9.2            +6.5
======================================  ==============  ==============

The repair at global route found only two slew violations and buffered
them, then repaired 521 setup endpoints and added 135 hold buffers.
Detailed routing went from 18,999 markers to 3,435 after the first pass
(44 minutes, 21.7 GB) and to none after the seventh. It took 153 minutes
in all, against 68 in :doc:`part_tree`, while the CI and a trial of the top
shared the machine. The slew stage swapped three drivers to SLVT, among
them ``place6536`` again::

   swapped place6536: BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
   slew swap: 3 drivers to SLVT, 32 pins still over 300 ps

Sign-off
--------

The full ``signoff run`` of this database passed 27 checks, ``slack``,
``clocks``, ``drc``, ``lvs``, ``routing``, ``ir``, ``gatesim``, ``rtl``,
``mutants`` and ``record`` among them. ``electrical`` stays open, now on 29
pins, all of them at the fast corner::

   fail slew/func/FF: 29 pins over; worst _37016_/A2 0.3383 ns (at most 0.32), _68262_/A2 0.3379 ns (at most 0.32)

Every one of them is a load of ``net6536``. The net was read on the
sign-off parasitics in OpenSTA. Its driver switches in 15.8 ps at the fast
corner, and the wire adds 111.5 ps of delay and brings the far loads to
335.8 ps. The net has 60 loads over 39 x 15 um and about 120 um of wire
(59 um on M3, 33 on M2, 27 on M4) with 304 vias. At the slow corner the
same pin reads 314.1 ps, just inside the limit, because the fast corner's
input capacitances are larger (67.1 fF in all against 59.1).

The margin did not help, because the global-route estimate does not see
this wire's resistance. A fanout limit does not single the net out
either. The placed partition has 37 nets with more than 60 loads that stay
within the limit, and a limit of 24 would split 869 nets. The fix left
open is to split this kind of net where the routed resistance shows it,
which needs an ECO with routing on the final database.

==========================  ===================  ===================
figure                      :doc:`part_tree`     this run
==========================  ===================  ===================
setup, sign-off             +9.6 ps              +9.2 ps
hold, sign-off              +7.1 ps              +6.5 ps
data pin slew, FF           322.3 ps on 3 pins   338.3 ps on 29 pins
data pin slew, SS           within limit         within limit
power, workload             66.353 mW            66.358 mW
cell area                   6,888.9 um2          6,889.1 um2
detailed route              68 min               153 min
==========================  ===================  ===================
