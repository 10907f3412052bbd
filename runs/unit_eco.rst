Timing ECO on the routed top
============================

The top of :doc:`unit_final` missed setup by 56.9 ps at SS on 190
endpoints (``m_axis_tready`` into the root queue) and hold by 18.6 ps at FF
on 39 (leaf queue 1's credit register into ``u_part1/res_ready``), both in
its sign-off run. This record covers the ECO stage added for them
(commit 954e3fa) and its run on that build's routed and swapped top
(``5_3_slew.odb``, the databases of :doc:`unit_final`, RTL c548105).

What the paths showed
---------------------

In the sign-off reports of :doc:`unit_final` (``timing/func/SS/setup.rpt``
and a report of the same databases and SPEF at FF), the failing setup path
ran through eight buffers named ``hold*`` (about 250 ps at SS), and its
hold slack at FF was +72.0 ps::

   SS  capture clock at the queue entry  595.8 ps   port reference register 656.3 ps
   FF  capture clock at the queue entry  447.9 ps   port reference register 380.8 ps

The root queue's entry clocks arrive 60 ps before the register that the
port delays count from at SS and 67 ps after it at FF, so the hold repair
of the flow, which works at FF, put in buffers that setup at SS then pays
for.

The stage (``flow/unit/eco.tcl``)
---------------------------------

1. Extraction of the routed top, read at both corners.
2. For each buffer named ``hold*`` on a setup-failing path at the slow
   corner, the worst hold path through its output is found at each
   corner, and the buffer is taken out (its loads moved to its input net)
   when that path's slack less the buffer's delay on it stays at or above
   the ECO hold margin (``UNIT_ECO_HOLD_MARGIN``, 12 ps) at both. Four
   rounds at most, each on the failing paths left. ``remove_buffers``
   refused these buffers (``RSZ-0097``), hence the edit by script.
3. ``repair_timing -setup`` with sizing and pin swaps only, then
   ``repair_timing -hold`` with the same margin.
4. The cells that neither step added nor resized are locked while the
   others are legalized.
5. Incremental global route, then every signal wire is taken off and the
   top is routed again on the guides, with the routing stage's settings
   and its 14 threads. A first trial that kept the old wires stood at
   835,442 router markers halfway through its first pass, as the
   partition's ECO had in :doc:`part_route`; with the wires off, the first
   pass went as in the routing stage (749 markers at 10%).
6. Extraction and the stage report again.

``flow/unit/final.tcl`` makes the final database from this stage's;
the partition's final stage is unchanged.

Run
---

The stage ran with ``make unit-eco`` (3,998 s, 22.1 GB peak):

- Hold buffers taken out: 837 (783, 44 and 10 in three rounds; the fourth
  found none), 789 of them ``BUFx2_ASAP7_75t_R``.
- Setup sizing: 140 cells resized (84 up, 56 in threshold voltage), pins
  swapped on 22. The resizer's setup figure went from the stage's -98.2 ps
  to -19.5 ps on 8 endpoints, on the parasitics left after the edits.
- Hold repair: 199 endpoints found; the databases show 292 new
  ``BUFx2_ASAP7_75t_R`` cells named ``hold*`` (the resizer's own message
  says 1 inserted). 87 cells resized in all, 52,425 locked.
- Routing: 1,035 nets changed; 52,157 nets routed again, 874,995 um
  (880,520 before), 453,491 vias. Markers by pass: 7,412, 1,010, 599, 10,
  3, 3, then 1 from the seventh pass to the thirtieth, the same M4 spacing
  marker as before (``net4648`` against the keep-out's obstruction at
  (258.23, 193.39) um).

Stage reports (``flow/common/report.tcl``, worst of both corners, the
flow's constraints):

==================  ==================  ==================
figure              before (5_3_slew)   after (5_4_eco)
==================  ==================  ==================
setup WNS, slow     -98.2 ps            -103.0 ps
setup TNS           -16,093.7 ps        -4,723.9 ps
hold, slow          n/a                 +15.7 ps
hold, fast          -18.6 ps            +7.0 ps
==================  ==================  ==================

The worst setup paths after routing are still ``m_axis_tready`` into the
root queue, now without hold buffers: the flow's report has the port
reference at 697.0 ps and the entry's clock at 534.4 ps at SS, 162.6 ps of
skew against the path, and the enable's fan-out of 71 through a
``BUFx16f`` gives a ``NAND2x1`` 125 ps. The ECO cannot mend that skew; it
is the port-register clock skew that sign-off's ``clocks`` check reports
(:doc:`unit_final`).

Sign-off of the ECO top
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran with the stage in the
chain: the partition was up to date, the top's final stage and GDS were
made from ``5_4_eco.odb``, and the partition run (``-j 4``), the top run
(``-j 8``) and the own checks ran side by side. The partition passed
again with the same figures (SIGNOFF PASS, runs/signoff.csv unchanged).
The top's run ended SIGNOFF FAIL: 23 passed; open: rtl, routing, slack,
clocks, electrical; failed: ``levels`` ("no run of its own has judged this
GDS"). Started beside the partition's run, the top's found no partition
result yet, and its power counted no partition copy: 18.6 mW against
548.5 mW. ``make signoff`` now starts the top's run after the partition's
(commit bccf553). The figures it wrote to runs/signoff.csv were not kept.
``drc`` passed on the 648 windows that the command draws (3,565 s;
255,970 markers in the 17 stock classes set aside), on the freshly routed
top. Against the top's sign-off in :doc:`unit_final`:

==============  ====================================  ====================================
check           before the ECO (unit_final)           after the ECO
==============  ====================================  ====================================
setup, SS       -56.9 ps, 190 of 19,685 endpoints     -61.8 ps, 58 endpoints, 1.62 ns in all
hold, FF        -18.6 ps, 39 endpoints                -16.3 ps, 111 (``s_axis_tdata`` into
                                                      ``u_slice/skid_data``)
hold, SS, TT    pass                                  -23.5 ps and -14.6 ps, 5 endpoints
                                                      (``m_axis_tready`` into
                                                      ``u_root/u_queue/valid[0]``)
hold, shift     FF only                               SS -24.4, TT -13.5, FF -16.2 ps
port skew       67.3 ps on 747 of 1,347               67.2 ps on 745 of 1,347
slew            42 pins at SS                         40 pins at SS, 42 at FF
port buffers    pass                                  fail: 11 input ports meet logic
                                                      with no buffer between
routing         1 M4 marker                           the same marker
ir, power,      pass                                  pass
lvs, gatesim
==============  ====================================  ====================================

The own checks of the same ``make signoff`` on the ECO top: flat timing
setup -87.2 ps (func, slow) and -88.7 ps (bist, slow), hold -14.8 ps
(shift, slow; ``m_axis_tready`` into ``valid[0]``) and -2.5 to -2.9 ps at
the fast corner, SRAM paths +87.5 ps; scan shift, four-state reset, the
top's floorplan and the bump array pass; the partition's floorplan misses
its utilization as before.

The hold miss at ``u_part1/res_ready`` is fixed (+13.9 ps at FF; the other
seven partitions' ``res_ready`` at +24.2 ps and more); the other port paths lost
more than the ECO allowed for. Two causes were read:

- The ECO judges hold on the flow's constraints. Sign-off's hold check on
  an input port counts from the reference register's early arrival (the
  ``m_axis_tready`` path at SS: reference 570.2 ps against its late
  655.8 ps for setup, the queue's ``valid[0]`` captured at 666.2 ps), and
  in the shift mode from another reference. Those paths had less hold
  room in sign-off than in the stage's view, by up to 40 ps; the stage
  does not load the sign-off modes.
- 11 of the removed buffers were the only cell on an input port's own net
  (``s_axis_tdata[186]`` drove ``hold22698`` alone). Sign-off's electrical
  check wants a buffer between each port and its logic. The stage now
  keeps a buffer on a port's net; that guard has not run.

The ECO is therefore out of the chain again: the final stage reads the
slew stage's database as in :doc:`unit_final`, whose sign-off figures
stand. ``make unit-eco`` still runs the stage. Making it judge hold in the
sign-off modes, or only add hold buffers, is the next step; neither was
run.

.. image:: bm25_unit_eco.png

The ECO top, drawn from its GDS by ``scripts/gds_picture.py`` with M4 to M9
as in :doc:`unit_final`; at this scale it does not differ from that one.
