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
