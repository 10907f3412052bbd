Timing ECO on the routed top
============================

The top of :doc:`unit_final` missed, in its sign-off run, setup by 56.9 ps
at SS on 190 endpoints (``m_axis_tready`` into the root queue, and
``s_axis_tdata`` into the slice), hold by 18.6 ps at FF on 39, and port
clock skew by 67.3 ps at SS (747 of 1,347 port registers more than 50 ps
from the mean arrival). This record covers the ECO stage
``flow/unit/eco.tcl`` on that build's routed and swapped top
(``5_3_slew.odb``, RTL c548105) in three forms.

First form: repair in a two-corner session (commit 954e3fa)
-----------------------------------------------------------

The first form loaded the slow and fast corners with the flow's
constraints, took ``hold*`` buffers off setup-failing paths where hold
kept 12 ps at both corners (837 of them), sized for setup, repaired hold
(292 new buffers) and routed afresh. Its sign-off run (``make signoff``,
``--record`` figures not kept):

==============  ====================================  ====================================
check           before the ECO (unit_final)           after the first form
==============  ====================================  ====================================
setup, SS       -56.9 ps, 190 of 19,685 endpoints     -61.8 ps, 58 endpoints, 1.62 ns in all
hold, FF        -18.6 ps, 39 endpoints                -16.3 ps, 111 (``s_axis_tdata`` into
                                                      ``u_slice/skid_data``)
hold, SS, TT    pass                                  -23.5 ps and -14.6 ps, 5 endpoints
hold, shift     FF only                               SS -24.4, TT -13.5, FF -16.2 ps
port skew       67.3 ps on 747 of 1,347               67.2 ps on 745 of 1,347
port buffers    pass                                  fail: 11 input ports meet logic
                                                      with no buffer between
==============  ====================================  ====================================

That sign-off run was started beside the partition's, found no partition
result yet, failed ``levels`` and counted 18.6 mW of power for 548.5,
with no partition copy; ``make signoff`` now starts the top's run after
the partition's. The form stayed out of the chain, and the final stage
read the slew stage's database.

Why a session with two corners misjudges the top
------------------------------------------------

The port delays count from the register nearest the mean clock arrival
(``at_mean_arrival``), which the SDC finds as it is read. On the routed
top of :doc:`unit_final`, with sign-off's SPEF read for each corner and
its functional SDC, a session with both corners loaded reported setup
-101.8 ps at SS and hold misses on ``m_axis_tdata`` at FF (-11.4 ps),
where sign-off, one corner a session, reads -56.9 ps and +17.5 ps. The
first form's hold repair and buffer removal were judged on such numbers.

Three more details were needed before a session of our own matched
sign-off to the 0.01 ps:

- the SPEF is read before the SDC, since the reference register is chosen
  when the SDC is read;
- the ICG views' clock arcs carry a ``when`` condition under which OpenSTA
  passes no edge, and the registers behind such a gate then drop out of
  the mean; the sequential views are read from copies without it;
- the SPEF's own divider is set before reading it, as flat names hold
  slashes.

The stage now (``make unit-eco``)
---------------------------------

1. ``flow/unit/eco_measure.tcl``, one session for each of func at SS, TT
   and FF and shift at FF, side by side, on the slew stage's extraction:
   every register's clock arrival, the port registers, the clock gate
   ahead of each register, every register pin's worst slack, each hold
   buffer's slack, delay, loads and cell, the hold buffers and cells on
   each failing setup path, and all paths within 100 ps of failing.
2. ``flow/unit/eco_plan.py`` reads the four tables and plans:

   - a clock delay of whole stages (one ``BUFx2`` ahead of each clock gate
     and ungated register of a block) for a block whose port registers the
     tree clocks early, as long as the paths leaving the block keep 10 ps
     and the latest port register stays within 38 ps of the mean;
   - hold buffers off failing setup paths where the worst hold slack
     through each, less its delay and the delays already taken off the
     same paths, keeps 8 ps in every table, with buffers shared by the most
     failing paths first;
   - the SLVT twin for the cells of failing paths that hold no hold buffer;
   - hold buffers wherever the clock moves leave hold under 8 ps, as long
     as setup keeps 10 ps.

3. The edits, legalization of the new cells around the locked rest, and
   detailed routing afresh at 14 threads, as in the first form.

Second form, first run (commit f7be50d)
---------------------------------------

The plan delayed the block ``u_slice`` (the input skid buffer, port
registers 67.3 to 40 ps early at SS) by one stage, on 23 buffers shared by
up to four clock gates each; took 20 hold buffers off; added 112 hold
buffers at 82 endpoints; and put 85 south-edge port nets on an M7 rule of
0.16 um spacing. Detailed routing took 56:52 (12,690, 1,496, 1,049, 20,
then 1 marker from the fifth pass on, the M4 marker of ``net4648``). The
stage's closing report did not run: its script was edited in the working
tree during the run, and OpenROAD reads a script as it goes, so the run
stopped with a Tcl error after writing its database and SPEF.

The stage's own tables, taken again on the routed result (the same
sessions, which match sign-off), against the start:

==============  ==============================  ==============================
figure          before (unit_final)             after the first run
==============  ==============================  ==============================
port skew, SS   67.3 ps, 747 over               45.1 ps, none over
port skew, TT   45.9 ps                         36.6 ps
port skew, FF   31.7 ps                         33.5 ps
hold, FF        -18.6 ps, 39 endpoints          +5.3 ps
hold, TT, SS    +1.4, +8.3 ps                   +11.6, +18.5 ps
hold, shift FF  -18.6 ps                        +7.8 ps
setup, SS       -56.9 ps, 190 endpoints         -54.7 ps, 63 endpoints
slew, SS        42 pins, up to 695.3 ps         29 pins, up to 637.6 ps
==============  ==============================  ==============================

Three things went otherwise than planned:

- One of the buffers taken off, ``u_root/u_queue/hold10352``, was a
  ``BUFx10`` with 28 loads. They moved to a ``BUFx2`` hold buffer, which
  then took 102.8 ps with a 159 ps slew, so the worst ``m_axis_tready``
  path gained only 2 ps.
- The shared clock buffers delayed ``u_slice`` by 22 to 52 ps at SS
  (mean 40.2 ps) where the plan counted 30 ps, so the path from
  ``u_slice/out_data`` to ``u_router/head_sub`` went from +42.5 ps to
  -8.3 ps.
- The M7 spacing rule took the slew misses at SS from 42 pins to 29 but
  left the worst near where it was (637.6 ps): ``scan_in[26]`` still
  couples 14.7 fF to each of two neighbours along its 4.7 kOhm segment.

Second form, second run (commits 9da8300 and 21acbd4)
-----------------------------------------------------

Changes from the first run:

- one clock buffer for each clock pin, placed at its instance;
- a hold buffer is taken off only if it is a ``BUFx2``, ``BUFx3``,
  ``BUFx4`` or ``BUFx4f`` with at most eight loads and not a port's own;
- the SLVT twin for the nine cells of the one path that still missed
  setup without hold buffers (``u_part1/mbist_fail[1]`` to
  ``u_root/stage_data[11]``, -7.0 ps);
- a 1 um placement blockage on both sides of the monitor keep-out during
  legalization, so that no cell abuts it (the driver of ``net4648`` did);
  it is taken off again after legalization, as fixed tap cells stand in
  it;
- the M7 spacing rule is gone. It was judged from the coupling of
  ``scan_in[26]`` alone to have no effect; the pin counts above, read
  after this run had started, suggest that it took 13 pins under the limit.

The plan then predicted port skew of 46.9 ps at SS, hold at 8 ps or more
everywhere, and setup at -7.0 ps before the nine swaps. A first try of
this run stopped at ``check_placement`` while the blockage was still in
place (252 cells "not in rows").

The run (``make unit-final``, 3,754 s for the stage, 21.1 GB peak): 77
clock buffers, 23 hold buffers off, 9 SLVT swaps, 112 hold buffers at 82
endpoints, 204 cells moved out of the gap. Detailed routing took 54:59:
12,838, 1,562, 1,023, 12, then 0 markers after the fifth pass. The
``net4648`` marker is gone. The stage's own report (``5_4_eco_timing.rpt``,
the flow's constraints with both corners loaded) reads -46.0 ps and
-7.7 ps, which the tables below do not bear out, for the reason given
above.

The stage's tables, taken on the routed result (``5_4_eco.odb`` and its
SPEF), one mode and corner a session:

================  ==============================  ==============================
figure            before (unit_final)             after the second run
================  ==============================  ==============================
setup, SS         -56.9 ps, 190 endpoints         -8.8 ps, 11 endpoints,
                                                  -41.4 ps in all
                                                  (``m_axis_tready`` to
                                                  ``u_root/u_queue/valid[2]``)
hold, FF          -18.6 ps, 39 endpoints          +3.9 ps
hold, TT, SS      +1.4, +8.3 ps                   +8.6, +17.8 ps
hold, shift       -18.6 ps (FF)                   +3.9 ps (FF), +17.8 ps (SS)
port skew, SS     67.3 ps, 747 of 1,347 over      50.8 ps, 10 over
                                                  (``u_slice/out_data[77]``)
port skew, TT     45.9 ps                         34.7 ps
port skew, FF     31.7 ps                         31.2 ps
slew, SS          42 pins, up to 695.3 ps         40 pins, up to 695.1 ps
router markers    1                               0
================  ==============================  ==============================

Setup now misses only on eleven port paths, by 8.8 ps at most, and port
skew by 0.8 ps on ten ``u_slice/out_data`` registers. One buffer beside
each clock pin moved the clocks of ``u_slice`` by 3.5 to 27.9 ps at SS
(mean 15.8 ps), against the 30 ps that the plan counts for a stage, and
against 22 to 52 ps (mean 40.2 ps) with shared buffers in the first run:
the stage's delay depends on its load, and the plan's figure for one
stage beside one pin is about half of what it assumes. With that figure,
the plan would give the earliest groups two stages; that has not run. The slew on
the south ``scan_in`` nets is as before: the ECO does not touch them, and
the fix is a buffer near each port, which needs rows in the south margin
(:doc:`unit_strips`) and a rerun from the floorplan.

Sign-off of the second run
--------------------------

The pending rows were set from the stage's tables above before the run:
the ``routing`` row went, and the ``slack``, ``clocks`` and
``electrical`` rows took the new figures. The top's run
(``make -o signoff-part signoff-unit signoff-own THREADS=11
SIGNOFF_ARGS=--record``; the partition's sign-off of the same GDS from
:doc:`unit_final` was kept, as nothing in the partition changed) ended
SIGNOFF OPEN: 25 checks passed; open: rtl, slack, clocks and electrical, each on its pending row.

- ``slack``: setup -8.8 ps at SS on 11 of 19,685 endpoints (func and
  bist), -41.4 ps in all; hold and every other item pass.
- ``clocks``: port skew 50.8 ps at SS on 10 of 1,347
  (``u_slice/out_data[77]`` at 564.3 ps, mean 615.0 ps); TT, FF and clock
  slew pass.
- ``electrical``: slew over 320 ps on 40 pins at SS, 23 at TT and 21 at FF,
  up to 695.1 ps at ``wire25202/A``.
- ``rtl``: the same register group as before.
- ``routing`` passes.
- ``drc`` passed on the 648 windows that the command draws (2,846 s;
  256,503 markers in the 17 stock classes set aside); ``ir`` read 1.81%
  on VSS and ``power`` 548.6 mW, as before; ``lvs``, ``gatesim``,
  ``equiv``, ``levels`` and the other checks pass. ``--record`` wrote the
  run's 17 figures to runs/signoff.csv.

The stage's tables and sign-off agree to the 0.1 ps on every figure
above.

The own checks of the same run: flat timing misses setup by 35.0 ps at
the slow corner in func and bist, on port paths only
(``m_axis_tready`` and ``s_axis_tdata``), since the reference register's
clock arrives at 681.9 ps in the flat design against 662.8 ps in the
top's sign-off; hold is met in every mode (+1.6 ps at the fast corner)
and the SRAM paths have +87.5 ps. Scan shift through all 36 chains, the
four-state reset run, the top's floorplan (SLVT 3.9%) and the bump array
pass; the partition's floorplan misses its utilization as before.

.. image:: bm25_unit_eco.png

The ECO top, drawn from its GDS by ``scripts/gds_picture.py`` with M4 to
M9; at this scale it does not differ from the top of :doc:`unit_final`.
