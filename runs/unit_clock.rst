Top clock tree: port leaves, and the skew that routing shows
============================================================

This run took the top through every stage on the RTL of commit 421edee,
the flow of commit 67d3cd8 and the partition of :doc:`part_tree`
(``make unit-route`` and then ``make unit-final``, 8 threads). It is the
first routed top with the new power grid, the wide M7 test nets and the
repair on placement parasitics in the global-route stage.

Port registers on leaves of their own
-------------------------------------

In :doc:`rtl_timing` the tree stage left the slice registers' clock spread
from 590 to 827 ps, while the stream inputs' budget counts from the mean of
733 ps. The tree builder clusters sinks by place alone, so one leaf clocked
port registers and others together. The tree stage now moves each clock
gate whose registers are mostly port registers, and each port register hung
straight on the tree, onto a new BUFx8 leaf of its own kind (16 sinks
within 40 um), and the balancing passes aim them like every other sink::

   port leaves: 89 gates and 10 registers moved to 19 buffers of their own, 11 idle buffers removed

A first version aimed the port leaves at the port registers' own mean.
That mean stayed 120 ps behind the other registers (``ports 892.1 ps``
against a target of 776.0 ps after four passes), and the run was stopped at
the tree stage with setup at -217.5 ps. With every sink aimed at the same
target, the port registers' mean came to 769.0 ps.

Results by stage
----------------

======================================  ==========  ==========
stage, parasitics                       setup (ps)  hold (ps)
======================================  ==========  ==========
tree, before repair, placement          -162.8      -141.6
tree, after repair, placement           -61.7       -64.1
global route, before repair, routed     -175.6      -124.1
global route, after repair, placement   -36.9       +20.0
reroute, first route, routed            -194.1      -80.7
======================================  ==========  ==========

The tree stage's hold repair inserted 7,702 buffers and left -64.1 ps at
the fast corner. The global-route stage ran through without the GRT-0229
stop of :doc:`rtl_timing`, since its repair now reads placement
parasitics, but those parasitics hide most of what the routed estimate
shows. The worst setup paths on the routed estimate run from the east
sub-beat copy's valid flag to the clock-gate enables of column 3, through
six BUFx16f wire buffers of 100 to 125 ps each, and from the credit flag of
an inner merge queue to the entry gates of others::

   u_subbeat_east/out_valid$_SDFF_PP0_ -> g_column[3].u_spine/u_data_gate/u_icg_22/ENA   -194.05
   g_inner_queue[4].u_queue/credit$_SDFF_PP0_ -> g_inner_queue[1].u_queue/g_entry[0].u_entry_gate/u_icg_1/ENA   -140.46

Clock skew on the routed estimate
---------------------------------

Every register's clock arrival was read on the global-route database with
placement parasitics, and again after a global route of it with the stage's
layer adjustments:

================================================  ==============  ===============
7,977 registers                                   placement       global route
================================================  ==============  ===============
slow arrival range                                636 to 832 ps   672 to 869 ps
clock pin slew over 60 ps                         142 (191 max)   197 (334 max)
fast skew of pairs within 10 um, p99 and max      40.3, 94.4 ps   59.9, 150.5 ps
pairs over 50 ps, over 100 ps (of 543,516)        1,713, 0        15,594, 671
================================================  ==============  ===============

Three causes explain most of the skew.

* The tree builder left six register leaves of 18 to 20 sinks in strips
  150 to 232 um wide and 7 to 23 um tall, although the cluster diameter is
  50 um. Routed on M2 and M3, ``clknet_leaf_4_clk_regs`` (239 um of wire)
  delays its far registers by 112 ps against 61 on the estimate, and the
  worst scan pair (``g_leaf[0].u_node/out_valid`` to ``out_last``) has
  150 ps of skew. 32 leaves in all are wider than 50 um.
* ``repair_clock_nets`` ran after the balancing, so its 17 buffers were
  never counted. One of them split 9 registers off a leaf onto 138 um of
  M2, 119.5 ps behind their neighbours.
* The trunk runs mainly on M4 (19.2 mm of guides against 6.9 mm on M5),
  but clock wires were estimated on M5. The 337 registers below the
  register tree's root grow 55.7 ps on the routed estimate against 19.0 ps
  for the gated ones. Estimated on M4, the placement figure comes within
  4.2 ps of the routed one for gated registers and 19.6 ps for the
  register tree.

Detailed placement moved no register in the tree stage, and the nets of
the balancer's re-hung sinks add 0.1 to 1.8 ps a register, so neither is a
cause.

Fix and trial
-------------

Commit bbdd01a splits every leaf wider than 50 um into groups of at most
20 sinks, runs ``repair_clock_nets`` before the balancing, and estimates
clock wires on M4 in the tree and global-route stages. A trial of the top
with these changes (4 threads, so its placement differs a little from the
8-thread run) was taken to global route::

   wide leaves: 32 split into 106 more leaves (at most 20 sinks within 50 um)

======================================  ==============  ==============
figure                                  this run        trial, bbdd01a
======================================  ==============  ==============
tree, after repair, setup / hold        -61.7 / -64.1   -51.9 / -65.0
hold buffers in the tree stage          7,702           24
global route, routed, setup / hold      -175.6 / -124.1 -148.1 / -63.1
global route, after repair, placement   -36.9 / +20.0   -1.6 / -22.7
======================================  ==============  ==============

Detailed routing
----------------

The routed run is the one without these changes. Its detailed route
(8 threads) left 7,294 markers after the first pass, which took 36
minutes, and then stayed at 255 markers from the fifth pass through at
least the 54th of 64, at about 30 seconds a pass. The machine was replaced
before that stage ended, and its databases and logs went with it, so this
run has no routed figures, no GDS and no sign-off run. The markers' classes
were not read.
