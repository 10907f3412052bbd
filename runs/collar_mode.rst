Collars on the partition's synchronized mode
============================================

The RTL of commit 04dc5a8 changes the partition's collars so that a BIST
run stopped by ``mbist_mode`` counts no read that the macros never saw.
The partition was built again from synthesis with the flow of 81d9329,
and the top started again on its views.

RTL and bench
-------------

In each partition the ten collars selected their side from the
``mbist_mode`` pin directly, while the BIST engine saw the pin only
through the partition's two-flop synchronizer. For two cycles after the
collars had gone back to the functional side, the engine still issued
operations and counted them. When the run's last read fell in that gap,
the collar compared whatever the macro drove with its enable low (a
pseudo-random word in the macro model), and ``mbist_done`` still rose.

The collars now take the synchronized level that starts and stops the
engine, and a collar compares a read only if the select still gave it to
the macro. Counting from the first edge that samples the unit's
``mbist_mode``, the macros now take their BIST side at the sixth edge
high and their functional side at the sixth edge low (the fourth before).
A run can still complete at the fifth edge low, and ``mbist_done`` then
rises by the seventh.

The bench run ``bist_cut`` makes a clean run and then 15 runs with
``mbist_mode`` falling from 12 edges before the clean run's done edge to 2
after it. On the RTL before the change (ad7d618) 7 of them are wrong::

   BIST cut: mbist_mode low from edge 2564, clean run done at 2570: done at 2570, fail at 2570, fail map ffffffffffffffffffff, 2559 to 2559 operations
   ERROR @24056: cut at edge 2564: mbist_done with bm25_tb.dut.u_part0.g_lane[0].u_lane.u_collar.u_sram.u_macro at 2559 of the 2560 operations
   ERROR @47856: 7 of 15 cut BIST runs wrong
   BENCH FAIL

The six earlier falls raise ``mbist_fail`` with all 80 fail bits set. On
the new RTL the falls at edges 2558 to 2563 never raise ``mbist_done``,
those at 2564 to 2572 raise it at edge 2570, and no fail bit is set. All
14 bench items, mutants and coverage pass at both levels (CI on 81d9329).

Tree stage
----------

The first build of the new partition stopped at the tree stage::

   [INFO RSZ-0046] Found 5981 endpoints with hold violations.
       final |       0 |    8893 |            0 |    +4.9% | -17.661 | -6169.798 | post_data_q[198]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

The endpoints before repair were the same kinds as in earlier builds:
scan inputs in the intake and the banks, the SRAMs' write data and the
posting port registers. Of the synchronized mode's own paths only one
missed hold, by 8.2 ps into the scan input that follows it in its chain,
and the next kept 79.6 ps, into an SRAM address pin (the 20 worst paths
from it, read on the tree before repair). A trial on the same tree with the
repair's cap at 60% met the 18 ps margin with 11,667 ``BUFx2`` (+6.4%
area), close to the 11,464 hold buffers of the routed partition of flow
a77dca8. The tree stage now passes ``-max_buffer_percent 40``, and the
build met the margin with 12,001 buffers::

       final |       0 |   12001 |            0 |    +6.6% |  18.000 |   0.000 | g_bank[4].u_bank.read_word[28]$_DFF_P_/SI

Partition results
-----------------

Global routing read +0.4 ps of setup and +18.0 ps of hold (the flow's
report, both corners in one session). Detailed routing took 72 minutes at
12 threads and 24.0 GB, with 18,211, 3,334, 2,846, 102, 1 and 0 markers
over its passes. The flow's final report reads +17.6 ps of setup and
-8.1 ps of hold at FF, on ``scan_in[3]`` into the first flop of its chain
(``post_data_q[365]``), where the flow's constraints let inputs arrive
25 ps ahead of the port reference. Sign-off reads the port with its own
budgets::

   SIGNOFF PASS bm25_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==========================  ==========================
check                       flow a77dca8, RTL c548105   flow 81d9329, RTL 04dc5a8
==========================  ==========================  ==========================
setup, SS                   +16.4 ps                    +17.6 ps
hold, FF                    +4.4 ps (shift)             +4.9 ps (shift), +6.5 func
port skew, SS               42.1 ps                     25.7 ps
clock slew, TT              47.2 ps                     47.9 ps
IR drop                     0.41%                       0.34% (VSS)
power                       66.3 mW                     66.3 mW
cells                       51,651                      52,408
routed utilization          53.0%                       53.2%
mutants                     pass                        30 of 30 caught
==========================  ==========================  ==========================

The worst setup path runs from ``g_lane[0].u_lane.skid_count[1]`` into an
intake entry, and the worst hold path from ``g_bank[5].u_bank.read_word[19]``
into ``scan_score[3]``. Port skew fell from 42.1 to 25.7 ps, the registers
at the early end now being ``post_data_q[128]`` (305 ps against a mean of
330.8 ps at SS). What moved it in the tree was not traced. The floorplan
check passes at 53.2% and chains of 1,700 to 1,701 flops, and the
four-state reset run passes on the RTL.

.. image:: bm25_part_collar_mode.png
   :width: 100%

Top
---

The top started again from its floorplan on the new partition's views
(``make unit-final``). Global routing on them read -53.2 ps of setup and
-40.9 ps of hold in the flow's own report, both corners in one session,
with the worst setup paths from ``u_slice/out_data[522]`` into the clock
gates of the slice's head register. The top of the RTL before (6e57f0f)
read -2.3 ps and +15.4 ps at this stage, and -61.7 ps and -7.6 ps after
its repair at global routing, ahead of a routed ECO that met +12.3 ps
and +1.1 ps on the one-corner tables.

Detailed routing took 93 minutes at 14 threads (18.6 GB at its peak) and
ended at 0 markers after 13,033, 1,863, 1,279, 25, 7, 7 and 0. The flow's
report after the slew stage reads -115.1 ps of setup at SS, the worst
paths from ``m_axis_tready`` into ``u_root/node_credit[0]`` and the merge
queue's entry gates, and -54.8 ps of hold at FF. The top before read
-50.6 ps of setup at this stage, and its ECO's one-corner tables then met
+12.3 ps and +1.1 ps.

**ECO.** The ECO stage's one-corner tables on the slew stage's result read
-104.5 ps of setup at SS (``u_root/node_credit[0]``) and -54.8 ps of hold
at FF, and port skew of 86.3 ps at SS (303 port registers over the limit
of 50 ps), 58.6 ps at TT (197 over) and 39.9 ps at FF. The top before read
33.6 ps at SS at this point. The ECO planned no clock stage: the early
registers are in ``u_slice``, whose launch paths keep only 2.0 ps of setup
at SS, and the plan moves a whole block at once. It took 75 hold buffers
off failing setup paths, sent 94 cells on 16 paths to their SLVT twins and
gave 991 endpoints 1,972 hold buffers. Its detailed routing ended at 0
markers after 12,923, 1,803, 1,177, 24, 2, 2 and 0 (96 minutes for the
stage, 21.2 GB at its peak). The same tables on the ECO's routed result
read -48.8 ps of setup at SS (``u_slice/u_head_gate/u_icg_13/ENA``) and
-26.8 ps of hold at FF (``u_root/stage_data[3]``).

**Where the port skew comes from.** The early port registers are the
head and skid registers of ``u_slice`` behind 21 of its 75 clock gates:
16 gates put their registers 73 to 86 ps before the mean of all
registers at SS, five 49 to 52 ps before, and the other 54 gates from
5 ps before to 35 ps after it. The clock of ``u_slice/out_data[137]`` runs through nine
``BUFx16f`` delay buffers of the tree builder (155 ps) and the port leaf
``port_clkbuf_4`` to ``u_slice/u_head_gate/u_icg_15``, and reaches the
register at 603.5 ps, and its capture register
``u_subbeat_west/out_data[37]`` at 541.4 ps (slow corner, one corner loaded, on the
slew stage's result). The launch path from it keeps 32.4 ps of setup: its
first cell, ``u_slice/_2908_``, is an ``INVx1`` driving 15 loads at
165.1 ps of slew (86.2 ps), followed by the header decode of ``u_router``
and two long-wire buffers. The tree stage's last balancing pass left
sinks from 72.5 ps early to 71.3 ps late: it moves a sink only onto a net
of the tree within reach, and has no step that delays a sink that no
net in reach clocks late enough. The repair after the tree then met
these launch paths with the early clock, and did not size them for a
balanced one.

**Trim round.** Its plan, on the ECO's routed result, puts 59 clock
stages ahead of 25 clock pins (seven ``u_root`` port registers and 18
gates of ``u_slice``), takes 4 hold buffers off, resizes 4 and adds 803.
It keeps three gates of the slice's head register without a stage,
since the paths their registers launch would lose the setup margin:
``u_icg_15`` (port registers from -84.5 ps, launch setup 13.7 ps),
``u_icg_16`` (-83.0 ps, 35.4 ps) and ``u_icg_14`` (-48.8 ps, 34.1 ps). It
predicts port skew of 85.8 ps at SS, 57.9 ps at TT and 39.1 ps at FF, and
16 setup paths under 10 ps, the worst the slice's head-gate enables at
-48.8 ps. The round's first detailed routing ended at its cap of 12
passes with 9 markers (20,072, 2,940, 1,339, 51, 24, 24, then 9). Its
second routing of the four marker nets without the spacing rule
(``scan_out[31]``, ``net23567``, ``net548`` and
``trim_slew_0_net26408``) left the same 9 markers (7 metal spacing, 2 end-of-line spacing, on M3, M4
and M6) between these nets and ``u_part2``'s obstruction along its west edge
(``build/bm25_unit/5_5_trim_drc.rpt``). The stage took 245 minutes, 23.2
GB at its peak. The flow's own report after it, both corners in one
session, reads -53.2 ps of setup and -21.9 ps of hold. The final stage
was started at landing; sign-off and flat timing have not been run on
this top. With port skew over the limit at SS and TT as
predicted, the top would fail the ``clocks`` check.

**Next.** The tree stage needs a step that delays the sinks left early
after balancing, so that the repair after the tree sizes their launch
paths for a balanced clock; the top is then to be built again from its
tree stage.
