Partition tree with SRAM clock buffers
======================================

The partition of :doc:`part_route` missed two sign-off checks. Clock pin
slew at typical was 91.6 ps against 60 on 38 flops, all on the eight
register leaves that also carried an SRAM clock pin, and hold missed by
2.4 to 6.4 ps at a few endpoints. The scripted ECO on the routed database
had failed twice in the router, so the fix went into the tree stage and the
partition ran again from the clock tree (``make part-final``, 8 threads,
from the placed database of :doc:`part_route`).

Fix
---

Each SRAM clock pin now gets a buffer of its own, a copy of the nearest
register leaf's buffer, driven from that leaf's input and placed beside the
pin (``flow/backend/cts.tcl``). The leaf's flops no longer drive the SRAM
pin and its wire. The hold margin of the tree and global-route repairs rose
from 10 to 18 ps, because flat timing reads a partition's hold a few ps
worse than the partition alone::

   SRAM g_bank\[6\].u_bank.u_collar.u_sram.u_macro clock on clkbuf_sram_g_bank_6_u_bank_u_collar_u_sram_u_macro, beside leaf clknet_leaf_62_clk_regs

Result
------

The stages took 5 minutes for the tree, 6 for global routing, 68 for
detailed routing (0 markers, 22.6 GB peak) and 2 for the final stage. The
full ``signoff run`` of this database passed 23 checks, among them slack,
clocks (apart from the two pending rows that no longer match anything),
drc, lvs, ir, equiv and gatesim. It failed ``electrical``::

   fail slew/func/SS: 9 pins over; worst place7419/A 0.3426 ns (at most 0.32)
   fail slew/func/FF: 10 pins over; worst _68262_/A2 0.3242 ns (at most 0.32)

and ``record``, because ``runs/signoff.csv`` still held the earlier cell
area. The csv now holds this run's figures. The slew misses were not traced.

==========================  ==============  ==============
figure                      before          after
==========================  ==============  ==============
setup, sign-off             +11.5 ps        +9.6 ps
hold, sign-off              -6.4 ps         +7.1 ps
clock pin slew, typical     91.6 ps         within 60 ps
data pin slew, SS           within limit    342.6 ps on 9
cell area                   6,633.4 um2     6,888.9 um2
power, workload             66.2 mW         66.4 mW
==========================  ==============  ==============

The top in this session was built on the earlier partition, since this run
finished while the top was already under way. The next top run takes this
partition.

Slew repair by threshold-voltage swap
-------------------------------------

The nine pins over the slew limit sat on three nets. Two NAND2x1 cells
each drove a 60 to 75 um net to placement buffers, and a BUFx10 buffer
(``place6536``) drove 60 loads spread over 39 x 15 um. The repair at global
route had read all of them within the limit. A new stage after detailed
routing (``flow/backend/slew_swap.tcl``) extracts the routed database, lists
every pin over 300 ps, and swaps each one's driver to its SLVT twin, which
has the same footprint and pins, so no wire changes. The list is applied to
a fresh copy of the routed database (``flow/backend/slew_apply.tcl``). The
first version wrote the database that it had extracted, and the sign-off
run of that GDS failed ``lvs`` and ``routing`` on 15,016 M2 minimum-area
and 5,915 corner-spacing markers, because extraction drops the router's
patches::

   swapped _39755_: NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_SL
   swapped place6536: BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
   slew swap: 5 drivers to SLVT, 52 pins still over 300 ps

The three partition views written from the new database are identical,
byte for byte, to the ones before, so the top needed no new run for it.
The full ``signoff run`` of this database (flow of commit 67d3cd8)
passes 27 checks, ``drc``, ``lvs``, ``routing``, ``slack``,
``clocks``, ``ir`` and ``gatesim`` among them. Only ``electrical`` stays
open::

   fail slew/func/FF: 3 pins over; worst _68262_/A2 0.3223 ns (at most 0.32), _68484_/A2 0.321 ns (at most 0.32)

These three are loads of ``place6536``. Its wire sets their slew, and the
faster driver took only 2 ps off. The fix is to split the net, which needs
routing again.

==========================  ==============  ==============
figure                      before          after
==========================  ==============  ==============
data pin slew, SS           342.6 ps on 9   within limit
data pin slew, FF           324.2 ps on 10  322.3 ps on 3
setup, sign-off             +9.6 ps         +9.6 ps
hold, sign-off              +7.1 ps         +7.1 ps
power, workload             66.353 mW       66.353 mW
==========================  ==============  ==============
