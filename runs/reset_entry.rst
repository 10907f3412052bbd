Reset entry, the BIST test pins and the partition's margins
============================================================

The RTL of commit 6e57f0f changes the top in three places, and the
partition is built again with more margin for flat timing. Both levels
were built from an empty build folder on a new machine.

RTL and constraints
-------------------

**Reset entry.** ``s_axis_tready`` was a flop cleared by the same reset as
the register slice, so it fell only at the edge at which that reset acted,
one cycle after the reset rose. With ``s_axis_tvalid`` high through a
reset, a beat was taken at the third edge that sampled ``rst_n`` low while
the slice was in reset, and dropped by it. The slice now takes the value
that the reset will have at the next edge from the reset block and clears
its ready with it. Beats are taken at edges 1 and 2 of ``rst_n`` and 1 to
3 of ``mbist_mode`` at most.

**One mbist_mode synchronizer.** The top and each partition synchronized
``mbist_mode`` on their own, nine two-flop synchronizers whose spread no
check bounded, while the router's start-up wait and the intake credits
assume that every part sees the same reset. The top now synchronizes it
once and passes the level to the partitions through one register a
column, as it passes ``rst_n``. The partition's RTL is unchanged, so its
own synchronizer now takes a level that is already synchronous. The
sign-off constraints of ``func`` and ``bist`` no longer hold the port by
case analysis, since its only load is the synchronizer, and its crossing
entry is a ``synchroniser`` in place of a ``static`` one.

**mbist_sel bound.** ``mbist_sel`` had a full false path and no stated
settling time. Its paths to the selected fail bit's register are now
bounded to one period in the flow and sign-off constraints, and the
interface gives ``mbist_sel_fail`` as valid from the third edge after a
change.

Bench
-----

The run ``reset_entry`` offers beats of an unknown opcode in every cycle
through a reset and through a BIST entry, and the general checks of every
run now hold ``s_axis_tready`` and ``m_axis_tvalid`` to the edges that the
interface gives. On the RTL before the change::

   reset_entry: ERROR @290: s_axis beat taken at edge 3 of rst_n low
   bist, bist_fault, bist_abort: s_axis_tready high at edge 4 of mbist_mode high

On the new RTL all 13 bench items pass, and mutants and coverage pass with
the two survivors that the testbench notes argue equivalent. Measured in
the bench: ``s_axis_tready`` rises 267 cycles after reset and 269 after
``mbist_mode`` falls, a new start clears the status by its eighth edge, and
a status read's first beat is taken at the sixth edge. The bench's March
C- check now starts at the fourth edge of ``mbist_mode``, where the macros
take their BIST side; it had started at the pin, and failed ``bist_abort``
on the new RTL for a functional access at the first edges.

No simulation shows the spread of the old synchronizers or an unbounded
``mbist_sel``. Without the changes, sign-off's ``crossings`` would have had
to take ``mbist_mode`` as ``static`` on its reason alone, and ``slack``
held no path from ``mbist_sel``.

Partition
---------

Flat timing of the top of RTL de7675f read setup 9.7 ps and hold 7.7 ps
worse inside ``u_part6`` than the partition's own sign-off. The partition's
repair after the tree and after global routing now keeps 28 ps of hold in
place of 18, and the post-route swap takes paths under 15 ps of setup to
SLVT in place of 5.

The first build of this kind kept 28 ps of hold margin on every endpoint
(flow ec1313b). Its sign-off passed::

   SIGNOFF PASS bm25_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

but the project's floorplan check failed on it::

   MISS  utilization 54.1% routed, not 53%

The wider margin took about 5,000 more hold buffers than the build of
flow aa0bae1, most of them on scan paths, which had not missed in flat
timing. The flow's constraints now give only the SRAMs' clock pins 10 ps
more hold uncertainty than the clock (18 ps in place of 8), with the
global margin back at 18 ps (flow a77dca8). A trial on the routed
database of ec1313b with 20 ps on those pins read the worst SRAM
write-data hold at FF as +6.4 ps in place of +18.4 ps, so OpenSTA and the
repair take the pins' setting in place of the clock's.

==========================  ===================  ===================
figure                      flow aa0bae1         flow ec1313b
==========================  ===================  ===================
hold margin in the flow     18 ps                28 ps
setup swap target           5 ps                 15 ps
setup, sign-off             +6.0 ps              +15.7 ps
hold, sign-off              +3.9 ps              +13.3 ps
port skew at SS             34.5 ps              35.4 ps
clock slew at TT            54.3 ps              55.3 ps
cells                       50,695               55,707
routed utilization          52.7%                54.1%
detailed route              not recorded         108 min, 0 markers
power, workload             66.3 mW              66.4 mW
==========================  ===================  ===================

The build of flow a77dca8 inserted 3,566 hold buffers after the tree
and 208 at global routing, routed with 0 markers after eight passes (86
minutes at 12 threads), swapped 23 cells to SLVT for setup, and closed at
51,651 cells and 53.0% routed utilization; the floorplan check passes.
Its sign-off::

   SIGNOFF PASS bm25_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ===================  ===================
figure                      flow ec1313b         flow a77dca8
==========================  ===================  ===================
setup, sign-off             +15.7 ps             +16.4 ps
hold, sign-off              +13.3 ps             +4.4 ps (shift, FF)
hold, func at FF            +13.3 ps             +6.1 ps
port skew at SS             35.4 ps              42.1 ps
clock slew at TT            55.3 ps              47.2 ps
cells                       55,707               51,651
routed utilization          54.1%                53.0%
static IR drop              0.37%                0.41%
power, workload             66.4 mW              66.3 mW
==========================  ===================  ===================

Flat timing on this partition needs the top, which has not been routed on
it. The port skew of 42.1 ps leaves 7.9 ps to the limit of 50 ps. Sign-off
counts it from the mean clock arrival of all registers, and its earliest
port register is ``post_data_q[113]``. The probe
``scripts/port_clock_probe.tcl`` (flow extraction, SS, clock-only view
constraints; excerpt in ``runs/part_port_clock.txt``) puts the mean of all
6,803 registers at 319.7 ps and the 400 posting data registers behind the
port clock gate ``u_port_gate`` at 278.8 to 297.2 ps: that branch has three
buffer levels under its gate, and most registers sit deeper. What moved it
from 35.4 ps on the ec1313b build was not separated, since that build's
database is gone.

Top
---

The top of RTL 6e57f0f was synthesized and placed once on the views of
the ec1313b partition, to see the new RTL at the top before that
partition was replaced: setup -4.7 ps at placement (the slice into the
west sub-beat copy, as on earlier tops), scan chains of 1,983 to 1,984
flops, and the new paths from ``mbist_sel`` into ``u_status`` at +88.6 ps
against their one-period bound. It was stopped at the start of its clock
tree stage, and started again on the views of the a77dca8 partition. On
those views the flow's own reports (both corners in one session) read
-47.9 ps of setup and -38.6 ps of hold after the clock tree stage
(49,869 cells) and -2.3 ps and +15.4 ps after global routing and its
repair; no congestion report was written.

Top, routed
-----------

The chain from the repair after global routing on was run as one
``make unit-final THREADS=12`` (detailed routing at 14 threads), from the
database of global routing above:

=================================  ========  =======  ==========================
stage                              minutes   memory   result
=================================  ========  =======  ==========================
repair after global routing        32.9      6.8 GB   -61.7 ps setup, -7.6 ps
                                                      hold (flow report)
detailed routing                   85.6      18.6 GB  0 markers after 7 passes
                                                      (12,659 after the first)
threshold-voltage swap for slew    1.7       1.8 GB
ECO: tables, plan, edits, routing  95.7      21.3 GB  0 markers after 8 passes
=================================  ========  =======  ==========================

The flow's report after the swap stage (both corners in one session) read
-50.6 ps of setup, on inputs into ``u_slice``. The ECO's one-corner tables,
which use the sign-off constraints, read -19.9 ps at SS on
``u_root/base_upper_next[15]``: its path starts at ``u_request_spine``,
whose clock arrives 184 ps after the capturing register's, crosses three
long-wire buffers (250 ps) and then an eight-gate AND chain of the window
base's increment. Next were ``u_root/base_upper_next[14]`` (-10.6 ps) and
``u_slice/out_data[441]`` (-10.4 ps, through ten hold buffers). The plan
delayed no clock pin, took 4 hold buffers off failing setup paths, swapped
13 cells to SLVT and added 160 hold buffers on 148 endpoints. On the ECO's
routed result the trim round's tables read setup +12.3 ps at SS and hold
+1.1 ps at FF (func and shift) and +9.2 ps at TT, with no setup endpoint
under 10 ps.

The trim round then added 93 hold buffers, split 14 nets of 90 to 122
loads into ``BUFx12f`` groups (68 buffers; 9 of them scan enable nets that
its slew report alone would have left, the new rule of this flow), put
3 ``BUFx16f`` on clock sinks over 90 ps and 131 south test nets on the
spacing rule, and routed the top afresh. Its detailed routing went 18,550,
2,594, 1,417, 86 and 26 markers over its first five passes (29 minutes
for the first, 11 for the fifth, on one crowded tile at about 1.4 threads'
worth of processor time), and was stopped there before landing, with the
session's time nearly spent. The trim round's second routing pass for
nets left with markers has therefore not run. The top has no final
database, no sign-off and no flat timing on this RTL yet; ``make
unit-final THREADS=12`` starts again at the trim round from the ECO's
database.
