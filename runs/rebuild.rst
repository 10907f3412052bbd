Rebuild for the partition outline, the south test pins and the merge keys
==========================================================================

Three items of the sign-off runs on the trim build (:doc:`unit_trim`)
could not be closed on that routed database, because each needs a change
ahead of placement:

- ``floorplan_part``: the routed partition filled 54.2% of its core
  against the 53% that its outline is sized for (:doc:`part_fanout`).
- ``bm25_unit:electrical``: 26 pins over the 320 ps slew limit at SS, up
  to 638.9 ps at ``wire25196/A``. Each south ``scan_in`` port drove about
  150 um of M7 over a lower partition to its first buffer in the spine.
- ``bm25_unit:rtl``: ``1 of 7975 registers' next states differ from the
  RTL: g_inner_queue[5].u_queue.data_chain``.

Both levels are therefore built again from synthesis, with the flow and RTL
of commits 2993e19 to e97a00b.

Changes
-------

**Partition outline.** ``PART_ROUTING_GROWTH`` goes from 0.16, the middle of
the kit's 8 to 24%, to 0.21, the growth that the routed partition showed
from its scan netlist (6,933.4 um2 of cells and 115 um2 of taps routed,
against 5,804.9 um2 of cells, scan growth and hold allowance). The outline
goes from 193.97 x 141.21 um to 195.75 x 142.83 um, and the core from
189.65 x 136.89 um to 191.43 x 138.51 um. The synthesised netlist is the
same.

**South test pins.** The top keeps four rows (1.08 um) in the south margin
under each group of south pins, 2 um wider than the group on each side:
one band under each column's test pins and one under the channel that
holds the top's own test pins and ``clk``. A region over these rows holds
only the south inputs' own buffers, those that ``buffer_ports`` inserts,
so that each input drives a few microns to its buffer and the buffer
drives the 150 um of M7 to the spine. The power grid reaches the new rows
through the core grid's M5 and M6 straps (``PSM-0040`` on both nets after
``pdngen``). The trim round's M7 spacing rule and output driver raise on
the south nets are dropped from the trim stage.

A trial of the floorplan and placement stages on the trim build's netlist
and partition views showed why the region is needed. Without it,
placement put 139 cells into the south rows: the 85 port buffers and the
first stage of the BIST start synchroniser with two inverters, which
global placement had left above the lower partitions and legalization
then brought down. With the region, only the port buffers stand there,
and the placed top's worst setup at SS was -2.3 ps (TNS -4.0 ps) against
-3.4 ps (TNS -8.5 ps) on the trim build's own placement.

The first top of this rebuild (flow of e97a00b, all 85 south port buffers
in the margin) was routed with 0 router markers and then stopped after
its slew stage, because the partition views changed under it (below). Its
slew stage still found 47 pins over the 300 ps target after 48 swaps::

   wire26313/A                           300.00  624.66 -324.66 (VIOLATED)
   u_part1/scan_in[3]                    300.00  498.24 -198.24 (VIOLATED)
   output679/A                           300.00  444.29 -144.29 (VIOLATED)

Placement had left every margin buffer at ``BUFx2``: its estimate of the
150 um nets stayed inside the limit, so repair never sized them. The input
buffers then drove the long M7 nets weakly (``wire26313/A`` is the input of
a buffer in the spine), and each output buffer in the margin took its long
input net from whatever cell drove it in the spine (``output679/A``). The
placement stage now raises the south inputs' margin buffers to
``BUFx12f`` and leaves the south outputs' buffers out of the region, so
that they are legalized into the spine, raised to ``BUFx6f`` as the trim
round had done. In a trial of that placement on this rebuild's global
placement, the 46 input buffers stood in the margin (one raised further to
``BUFx24`` by repair), the 39 output buffers at the spine's south edge, and
setup and hold were as before (-3.0 ps, TNS -13.3 ps, hold +13.6 ps at
placement). Routed slews of the new placement have not been seen yet.

**Merge keys.** The column nodes and their queues carry {shard index,
row}, nodes 4 and 5 and theirs {shard index, row, column bit 0}, and each
parent appends the bit that its input fixes (commit 309238f, listed in the
plan's changes since the RTL freeze). Before, the key bits that name a
fixed column were stored in 50 registers, which the check's flattened RTL
folds into constants. The bench, coverage and mutant runs pass as before,
with the same two unit-level survivors. The top's floorplan reports 3,784.6
um2 of top cells against 3,814.8 um2.
