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

Partition
---------

The partition was built from synthesis with the new outline at 12
threads. Its stages from global placement to global routing were then run
a second time at the same count, after another make invocation had
rebuilt them at 8 threads: the second detailed routing gave a database
equal byte for byte to the first (its hash matched the one in the slew
stage's stamp), so the later stages were not run again.

That first partition closed at 49,863 cells and 52.5% routed
utilization, with the flow's final report at -2.4 ps of setup on one path
(``g_lane[0].u_lane.skid_count[1]`` into ``u_intake.g_entry[27]``). The
slew stage now also swaps cells to SLVT on paths under 5 ps of setup,
slowest stage first, keeping 12 ps of hold through each swapped cell
(``flow/backend/setup_swap.tcl``, commit 84dac98). It swapped three cells
and the final report read +12.8 ps. Since the swaps keep footprints and
wires, the timing views came out byte-identical. Sign-off on that GDS
passed every check but slack::

   FAIL  slack        47 of 54 items passed, 465 s
           fail hold/shift/SS: -0.006466 ns (at least 0), scan_in[0] to
           g_bank[0].u_bank.u_collar.fail$_SDFFE_PP0P_/SI; 1 of 14446 endpoints miss

The same endpoint missed in func and bist at SS and FF (-0.7 to -2.0 ps).
The path is the port, its ``BUFx2`` input buffer and the first flop of
chain 0, whose clock leaf is late (336.3 ps at SS in sign-off). The flow's
own report on the same database read +19.1 ps at the slow corner on this
path: its port reference register (``u_intake.g_entry[10].stored[18]``,
316.4 ps) stands 11.6 ps later than sign-off's
(``u_heap.g_stage[3].u_stage.carry_out_score[9]``, 304.8 ps), and its
capture clock 13.9 ps earlier, with the faster clock input of the flow
constraints' ``BUFx4`` driver against the shift constraints' ``BUFx2``.
Hold repair therefore never saw the miss. The partition's flow
constraints now let every input arrive 25 ps ahead of the port reference
(commit aa0bae1), and the partition was rebuilt from global placement.

With the early inputs, hold repair inserted 226 buffers after the clock
tree and 533 at global routing, and the partition closed at 50,695 cells,
52.7% routed utilization and 0 router markers. The setup swaps found
nothing under 5 ps (flow report +6.0 ps). Sign-off on this GDS::

   SIGNOFF PASS bm25_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==================  ====================  ==================
figure                     previous partition  first rebuild         rebuild, final
=========================  ==================  ====================  ==================
outline (um)               193.97 x 141.21     195.75 x 142.83       195.75 x 142.83
cells                      51,108              49,863                50,695
routed utilization         54.2%               52.5%                 52.7%
setup, flow report         +7.5 ps             +12.8 ps (1)          +6.0 ps
setup, sign-off SS         +7.5 ps             met                   +6.0 ps
hold, sign-off worst       +4.2 ps             -6.5 ps (shift SS)    +3.9 ps (shift FF)
=========================  ==================  ====================  ==================

(1) after the three setup swaps; the flow's report read -2.4 ps before
them. The first rebuild's sign-off also passed placement, routing, DRC,
LVS, IR, clocks, power, gate-level runs, rtl and mutants. The own
floorplan check passes on the final partition (utilization 52.7%, chains
1,700 to 1,701). The timing views changed with the hold buffers on the
input paths, so the top was started again from synthesis on them.

Top
---

The top was started on the final partition views with the flow of
925b081 and the RTL of 309238f. Its figures below are from the flow's own
stage reports (``*_timing.rpt``, both corners loaded, placement or
global-route parasitics), which read port paths against another reference
register than sign-off does; only the sign-off run judges.

**Clock tree, east end.** That first run reached detailed routing with
-106.4 ps of setup and -64.2 ps of hold after its repair stage. The worst
hold paths ran from ``m_axis_tready`` into the root queue's entries
(-81.5 ps at the fast corner): the queue's registers were clocked at
624.2 ps there, against 428.9 ps at the register that the constraints
take as the ports' reference, and the hold buffers on these paths then
cost the same paths their setup. At the tree stage, the port registers of
the east end (205, the root and its queue) arrived at 820.9 to 906.5 ps
at SS against 684.8 to 772.3 ps for the 1,141 in the west (placement
parasitics, M4 clock wires as the balancing counts them). The balancing
moves a sink only to a net within 120 um, and at the east end every net
of the tree in reach arrived 160 ps or more after the target: the
nearest nets early enough lay about 220 um away (``clknet_3_4_0_clk``
and its delay chain), and the late nets there carried up to 15 loads
with 190 to 210 ps of slew. The run was stopped in detailed routing.

The tree stage now hangs each sink that is still over 40 ps late after
two balancing passes, and that no net within reach would bring within 20
ps, on a feeder: a ``BUFx16f`` halfway to the net within 240 um that
brings the group nearest its wanted arrival, counting 30 ps for the
feeder, in groups of at most 8 sinks within 40 um; three more passes
follow (commit c9e985e). Five feeders took 29 sinks. At the tree stage:

=============================  ==================  ==================
figure (SS, placement)         before              with feeders
=============================  ==================  ==================
port registers, west           684.8 to 772.3 ps   737.7 to 786.6 ps
port registers, east           820.9 to 906.5 ps   736.9 to 814.3 ps
all port registers, mean       742.9 ps            765.7 ps
hold buffers of the stage      5,372               38
stage setup, flow report       -110.3 ps           -41.4 ps
stage hold, flow report        -120.1 ps           -53.2 ps
=============================  ==================  ==================

At the fast corner the feeders' branches, long wires with few buffers,
scale less than the rest of the tree: after global routing the east port
registers arrived at 499.1 to 544.8 ps against 473.0 to 504.4 ps in the
west (mean 494.3 ps, so 50.5 ps from the mean at the latest, placement
parasitics). The previous top's stage read 456.5 to 518.5 ps there (48.0
ps from its mean). Whether sign-off's port skew at FF passes is not known
yet.

**Clock buffers in the repair.** The repair stage after global routing
(``flow/unit/reroute.tcl``) then read -108.7 ps, on column 3's credit
return into ``u_router``: the router's credit counters were clocked at
678.3 ps at SS against 751.4 ps after the tree stage. Its
``repair_timing`` had swapped 49 clock buffers to SLVT (64 in all
against 15 after the tree stage; the previous top had 43), among them the
trunk and the delay chain of the router's leaves. The stage now marks
every buffer and inverter that drives a clock net don't-touch for its
repair and releases them after it (commits ae155d8 and f0a512e; the
first of these held the clock gates too, and ``repair_design`` stopped
on ``RSZ-3006`` at a gate's ``SE`` pin, which the stage logs and passes,
so that run went on unrepaired at -161.2 ps and was stopped). With the
clock buffers held, the stage's repair inserted one hold buffer, where it
had inserted 710, and the stage ended at -43.8 ps (TNS -1,188.9 ps) and
+4.1 ps of hold. The worst path there is ``u_part0/mbist_fail[4]`` into
``u_root/stage_data[4]``, a BIST status path that the sign-off
constraints cut as static; the next are ``s_axis_tdata`` into
``u_slice`` (-33.6 ps) and ``m_axis_tready`` into the root queue (-29.1
ps).

=======================  ================  =================  =================
stage (flow report)      previous top      first run here     this run
=======================  ================  =================  =================
placement                -3.4 / +13.5      -3.0 / +13.6       -3.0 / +13.6
clock tree               -92.9 / -58.2     -110.3 / -120.1    -41.4 / -53.2
global route             -9.5 / +19.6      -71.6 / -101.6     -59.7 / -21.8
repair stage             -22.9 / -1.2      -106.4 / -64.2     -43.8 / +4.1
=======================  ================  =================  =================

Setup / hold in ps, the worst of both corners loaded. The previous top
is the trim build's (old partition and RTL).

**Routing, ECO and trim round.** Detailed routing of that stage's guides
ended with 0 router markers in 59 minutes at 14 threads (17.9 GB). The
slew stage read 120 pins over its 300 ps target, the worst on the south
test ports (``scan_out[34]`` at 492.0 ps, ``u_part3/scan_in[3]`` at
428.2 ps): each south output's ``BUFx6f`` in the spine drives about 154
um of M7 to its pin. The ECO stage's one-corner tables (the ones that
matched sign-off on the previous top) read on that result, and on the
ECO's own routed result, which the trim round reads:

=====================  =====================  =====================
table                  slew stage             after the ECO
=====================  =====================  =====================
setup, func SS         -105.6 ps              -36.9 ps
hold, func SS          -40.9 ps               -6.9 ps
hold, func and shift   -37.3 ps               -24.5 ps
FF
port skew, SS          96.2 ps, 3 over        (trim plan: 80.4 ps,
                                              3 over, predicted)
=====================  =====================  =====================

The ECO took 287 hold buffers off failing setup paths, sent 87 cells on 9
paths to their SLVT twins and gave 787 endpoints 1,335 hold buffers; it
planned no clock stage, since the three early registers, all in
``u_reset`` (96.2 ps before the port registers' mean at SS), launch paths
that a stage would break. ``u_reset/rst_n_stage`` stands on a trunk net
behind a long-wire buffer, and a register moves at most 25 um in the
balancing. The trim round planned 3 clock stages on those registers, 72
hold buffers off and 4 resized, and predicted 52 paths under 10 ps of setup, the
worst -36.4 ps, the worst 46 from ``m_axis_tready`` into the root queue's
entries and the rest into ``u_slice`` (as low as +1.6 ps) and
``u_root/stage_data[8]``; the plan lists six ``u_root`` endpoints
(``node_credit`` and ``stage_data``) as short of hold, needing one to
three more buffers each.
That round's detailed routing was stopped unfinished, and the round was
run again with the changes below.

**Trim round, second form.** The plan now gives an early gate as many
stages as bring its earliest port register to 38 ps before the mean at
the stage's mean delay, up to four, as long as its latest register stays
within 46 ps at the stage's longest delay and its launch paths keep 10 ps
of setup. ``u_reset/rst_n_stage`` (94.7 ps early at SS, with 549.9 ps of
setup on the paths it launches) gets four stages, and
``u_root/packet_sent`` and ``u_root/u_queue/valid[2]`` two each. A hold
buffer may also come off when it is a ``BUFx6f``, not only a ``BUFx2`` to
``BUFx4f``: ``u_root/u_queue/hold24316``, a ``BUFx6f`` with 7 loads, stood
on the worst setup path with 47 ps at SS and had 71 ps of hold room at FF.
The plan then predicted 37.9 ps of port skew at SS (against 80.4) and
-22.5 ps as the worst setup, on ``m_axis_tready`` into the root queue
through a ``BUFx6f`` with 24 loads and 20.7 ps of hold room, which stays.
The round itself (commit d05b905) also:

- reads the ECO's extraction and repairs the 37 nets with pins over the
  300 ps target: the three ``INVx1`` drivers among them become ``INVx8``
  (``u_reset/_19_`` drove about 170 um of ``part_rst_n[1]`` at 510.2 ps),
  two scan enable nets with 115 and 92 loads get a ``BUFx12f`` for each
  group of up to 24 loads, and one ``BUFx12f`` follows a long-wire buffer
  of the root;
- puts the 131 south test nets, each port's net and its port buffer's
  net, on a rule of 0.16 um spacing on M7.

Detailed routing ran 8 passes (14,286 markers, then 1,810, 1,172, 30, 21,
3, 3 and 0) in 67 minutes at 14 threads, 20.9 GB at its peak. The sign-off
run of this top, with the partition's run of the same GDS kept::

   SIGNOFF OPEN bm25_unit (not signed off): 26 passed; open: slack, clocks, electrical

=========================  =========================  =========================
check                      previous top (trim build)  this top
=========================  =========================  =========================
setup, SS                  -2.9 ps, 1 endpoint        -28.1 ps, 56 endpoints
hold                       met                        -25.8 ps at FF, 6 endpoints
port skew, SS / TT / FF    49.7 / pass / pass ps      37.4 / 40.4 / 41.7 ps
data slew over 320 ps      26 pins at SS              5 pins at SS
clock slew over 60 ps, TT  none                       14 pins
rtl                        1 register group differs   pass
drc, lvs, routing          pass                       pass (656 of 3,276 windows)
IR drop, VSS / VDD         1.81% / 1.12%              1.77% / 1.55%
power                      548.7 mW                   548.3 mW
=========================  =========================  =========================

The ``rtl`` check passes on the merge keys of 309238f, and the port skew
passes at every corner with the trim round's stages. What is still open:

- Setup: 32 of the 56 endpoints are ``m_axis_tready`` into the root
  queue's data registers (worst ``g_entry[2].data[62]``, -28.1 ps), 22 are
  ``s_axis_tdata`` into ``u_slice`` (-12.9 ps at worst), and two are
  internal (``u_part0/mbist_fail[8]`` into ``u_root/stage_data[8]``, -24.3
  ps, a BIST status bit that is static in the functional mode but timed,
  and ``u_slice`` into ``u_router/request_base[20]``). The port reaches
  every data select of the queue through a tree of buffers, so the RTL of
  de7675f takes it out of the select (``doc/plan.rst``).
- Hold: six endpoints in ``u_root`` at FF, the worst ``u_root/drop`` into
  ``u_root/node_credit[1]`` (-25.8 ps), which the trim plan listed as
  needing one to three hold buffers with too little setup room at SS for
  them.
- Electrical: five pins at SS. Four are south ``scan_in`` nets from their
  port buffers, up to 424.8 ps at ``wire24991/A``. These nets did not
  cross a partition on M7: they ran about 150 um of M3 up a channel on
  adjacent tracks, where the M7 rule does not apply (28 of the 34 fF of
  ``net561`` is coupling to its two neighbours, against 4,541 ohm of
  wire). The fifth is ``u_root/_0880_/B`` (322.5 ps), 177 um from the
  ``BUFx12f`` that the round's own repair placed beside the long-wire
  buffer driving it. The output nets such as ``scan_out[34]``, which ran
  up the channel between columns 2 and 3 on M5, read under the limit.
- Clock slew: 14 sinks at TT, up to 153.8 ps. Five registers
  (``u_status/mbist_done``, the ``mbist_start`` synchronizer and
  ``g_leaf_queue[1].u_queue/credit``) sit 120 to 145 um from the trunk's
  long-wire buffer ``wire5915`` that drives them, and the others hang on
  two feeders of the tree stage, delay chains and two leaf nets; sign-off
  allows 60 ps.

The trim round now sets the spacing rule on M3 to M7 (M1 and M2 keep the
default for pin access at the buffers), gives the clock sinks over 90 ps
at SS on one net a ``BUFx16f`` at their centre (commit c7fc6e3; on the
ECO's result that finds 14 sinks on 7 nets), and places a repair buffer
halfway between a strong driver and its loads instead of beside the
driver. None of these has been routed yet.
Flat timing on this top reads -30.7 ps of setup at the slow corner and
-25.5 ps of hold at the fast corner on the same paths, and 147.0 ps on the
SRAM paths. The scan shift simulation, the four-state reset run, the
floorplan checks at both levels and the bump array check pass.

Next top: RTL de7675f
---------------------

The top is being built again from synthesis on the RTL of de7675f and the
trim round of c7fc6e3. Its stage reports so far, against the top above
(setup / hold in ps, the worst of both corners loaded):

=======================  =================  =================
stage (flow report)      top above          RTL de7675f
=======================  =================  =================
placement                -3.0 / +13.6       -0.2 / +13.5
clock tree               -41.4 / -53.2      -58.3 / -68.0
global route             -59.7 / -21.8      -12.1 / +16.5
repair stage             -43.8 / +4.1       -61.7 / +8.6
=======================  =================  =================

Its first detailed routing was stopped by the machine's memory limit
(``Out of memory: Killed process ... (openroad.bin)``, 17.2 GB resident)
while the trim round above routed beside it, and was started again alone:
7 passes (13,601 markers, then 1,742, 1,227, 27, 3, 3 and 0) in 61
minutes. The slew stage read 280 pins over its 300 ps target, the worst
again on the south test outputs (``scan_out[22]`` at 500.3 ps), since the
spacing rule is set only in the trim round. The ECO stage's one-corner
tables on that result, against the same tables of the top above:

=====================  =====================  =====================
slew stage tables      top above              RTL de7675f
=====================  =====================  =====================
setup, func SS         -105.6 ps              -28.2 ps, 92 endpoints
hold, func SS          -40.9 ps               -10.7 ps
hold, func FF          -37.3 ps               -22.2 ps, 666 endpoints
port skew, SS          96.2 ps, 3 over        57.5 ps, 5 over
=====================  =====================  =====================

``m_axis_tready`` now reaches 14 of the 92 failing endpoints, the worst
``u_root/node_credit[0]`` (-28.2 ps), and no data register of the queue.
The rest start at ``s_axis_tdata`` (32, into ``u_slice``), in ``u_slice``
(24, into the sub-beat copies) and at the BIST status pins of ``u_part5``
and ``u_part1`` (22, into ``u_root/stage_data`` and
``u_status/selected_copy``). The status bits change only while BIST runs
and in the first cycles after reset or after ``mbist_mode`` falls, so
these paths could be cut in the functional mode. The bench drives the unit
through its ports only, so the check behind such a cut would be an
assertion in the partition RTL. A bench-side check written for it reached
inside the design, which the sign-off ``design`` check refuses and the
mutant builds cannot compile, and it was not kept. Neither the assertion
nor the exception has been made. The shift table's worst hold, -85.1 ps, is
``mbist_start`` into its synchronizer's first stage. The five port
registers over the skew limit are in ``u_root``, 57.5 ps early; the ECO
planned no clock stage for them, and the trim round's plan takes them
up. The ECO took 13 hold buffers off failing setup paths, sent 68 cells
on 16 paths to their SLVT twins and gave 326 endpoints 402 hold buffers.
Its detailed routing ended with 0 markers after 7 passes. The same
tables on the ECO's routed result, which the trim round reads, meet
setup and hold in every table:

=====================  =====================  =====================
table, after the ECO   top above              RTL de7675f
=====================  =====================  =====================
setup, func SS         -36.9 ps               +9.2 ps
hold, func SS          -6.9 ps                +0.7 ps
hold, func TT                                 +4.8 ps
hold, func FF          -24.5 ps               +1.8 ps
hold, shift FF                                +1.8 ps
=====================  =====================  =====================

The trim round's plan on them puts two clock stages ahead of five
``u_root`` port registers (``node_credit[1]`` and the queue's four valid
flags), predicts port skew of 27.7 ps at SS, 24.5 at TT and 23.0 at FF,
takes one hold buffer off and adds 26 where the stages take hold away.
The round's repairs found 261 pins over 300 ps on 34 nets (the south test
nets among them, which take the spacing rule), split five scan enable
nets of 91 to 126 loads by groups, and gave 16 clock sinks on 7 nets a
buffer.

Trim round and sign-off of the top of RTL de7675f
--------------------------------------------------

The round's first detailed routing, with the spacing rule on M3 to M7,
came down to 23 markers after its fourth pass and stayed there through
the eleventh, all on M6 and all between a south test net and a
partition's own M6 shapes::

  violation type: Metal Spacing
        srcs: inst:u_part2 net:scan_out[12]
        bbox = (423.7870, 113.9840) - (423.7920, 114.0160) on Layer M6

It was stopped, and the rule was taken off M6 (commit f24b1ed). M6 is
where the partitions carry their supply pins and their obstruction. The
second routing took 92 minutes: 21,229 markers
after the first pass, then 2,741, 1,533, 39, 12, 12 and 4, and the last 4
stayed through all 30 passes. They are on ``scan_out[12]`` again. The
net runs down the west edge of ``u_part2`` on two M7 tracks inside the
partition's 2.16 um margin (x = 423.376 and 423.760 um) and jogs between
them on M6 at y = 75.728 and 110.672 um. The jog's end lies 5 nm short of
the spacing that the partition's M6 obstruction at x = 423.792 um needs.
The sign-off ``routing`` check finds the same four::

  fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt:
    inst:u_part2 and scan_out[12] at 423.789 110.672 um,
    inst:u_part2 and scan_out[12] at 423.789 75.728 um

The round's other work behaved as planned. The sign-off run reads port
skew of 27.6 ps at SS against the plan's 27.7, and no clock pin over the
60 ps slew limit at TT (47.3 ps at worst, was 153.8 ps on the top above).

One scan enable net, ``net5891`` (111 loads behind the ``BUFx24``
``load_slew5896``), crossed the 320 ps limit at FF after the round's
routing. The flow's extraction read 253.3 ps on it on the ECO's result,
under the round's 300 ps target, so the round left it alone, and 335.3 ps
on the final result. Sign-off reads 312.6 ps at SS, 317.6 at TT and
335.5 at FF on ``u_root/stage_data[16]$_DFF_P_/SE``, 17 pins over at FF.
The other five scan enable nets of 91 to 126 loads, which the round split
into groups, pass.

The sign-off run of this top, with the partition's run of the same GDS
kept::

   SIGNOFF FAIL bm25_unit (not signed off): 26 passed; failed: levels; open: routing, electrical

=========================  =========================  =========================
check                      top above (RTL 309238f)    RTL de7675f
=========================  =========================  =========================
setup, SS                  -28.1 ps, 56 endpoints     +9.0 ps
hold                       -25.8 ps at FF             +1.4 ps at FF
port skew, SS / TT / FF    37.4 / 40.4 / 41.7 ps      27.6 / 20.5 / 17.6 ps
clock slew, TT             14 pins over 60 ps         47.3 ps
data slew over 320 ps      5 pins at SS               17 pins at FF only
routing                    pass                       4 markers
drc, lvs                   pass (656 of 3,276)        pass (656 of 3,276)
IR drop, VSS / VDD         1.77% / 1.55%              1.77% / 1.55%
power                      548.3 mW                   548.6 mW
=========================  =========================  =========================

.. image:: bm25_unit_rebuild.png
   :width: 100%

The picture is the top of RTL de7675f after its trim round. ``levels`` failed because the partition's sign-off record predates the
RTL change of de7675f::

   fail bm25_part: build/signoff/bm25_part/report.json says PASS, but changed since: rtl/result_queue.sv

The partition's sign-off reads every RTL file, the unit's included,
because its bench files do. The partition's run was repeated alone on the
same GDS (``make signoff-part SIGNOFF_ARGS=--record``) and passed again::

   SIGNOFF PASS bm25_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and the top's ``levels`` check, run alone (``signoff run
signoff/bm25_unit.toml --only levels``), then passed. The top's full run
has not been repeated after it.

Flat timing on this top reads -3.7 ps of setup at the slow corner in func
and bist on 9 endpoints and -3.8 ps of hold at the fast corner in every
mode, against -30.7 and -25.5 ps on the top above. Eight of the setup
endpoints are inside ``u_part6`` (``g_lane[1].u_lane.skid_count[0]`` into
``u_intake`` entries) and one is a BIST status path from ``u_part5`` into
``u_root/stage_data[51]``. The hold misses are inside ``u_part6``, the
worst the collar's write data into the SRAM of ``g_bank[4]``. The
partition alone keeps +6.0 ps of setup and +3.9 ps of hold, so flat
timing reads these paths about 10 ps worse than the partition's own run.
The SRAM paths keep 147.0 ps. The scan shift simulation, the four-state
reset run, the floorplan checks at both levels and the bump array check
pass.

Open after this run
-------------------

- ``routing``: the four markers on ``scan_out[12]``. The next trim round
  needs a way for the router to keep the rule's nets clear of the
  partitions' margins, or a second routing pass on the nets that keep
  markers. Neither has been tried.
- ``flat_timing``: 3.7 ps of setup and 3.8 ps of hold inside the
  partitions. The partition's own repair needs that much more margin,
  which rebuilds both levels.
- ``electrical``: ``net5891`` at FF. The round's slew repair reads the
  ECO's extraction, and the round's own routing raised this net's slew by
  82 ps. Splitting every scan enable net of more than 90 loads, as the
  round did for five of them, would cover it; not yet done.
