Delay stages for early clock sinks
==================================

``make signoff`` from an empty build folder at commit 8f7f3b6 signs off
the partition and fails the top of RTL 04dc5a8 on three checks that the
pending list did not cover. The lines below are the run's own, read from
its report on another machine; the run was not repeated here.

.. code-block:: text

   bm25_unit:slack:setup/func/SS: -0.047448 ns (at least 0), u_slice/out_data[522]$_DFF_P_/QN to u_slice/u_head_gate/u_icg_14/ENA; 6 of 19578 endpoints miss, by 0.1756 ns in all
   bm25_unit:slack:hold/func/SS: -0.008215 ns (at least 0), s_axis_tdata[193] to u_slice/skid_data[517]$_DFF_P_/D; 4 of 19576 endpoints miss, by 0.02482 ns in all
   bm25_unit:slack:hold/func/TT: -0.014098 ns (at least 0), s_axis_tdata[193] to u_slice/skid_data[517]$_DFF_P_/D; 10 of 19576 endpoints miss, by 0.06852 ns in all
   bm25_unit:record:excepted_endpoints: 190, recorded as 170 (within 0.02)
   bm25_unit:record:exceptions: 22, recorded as 18 (within 0.02)
   bm25_unit:record:hold_slack_ns: -0.025971, recorded as 0.001382 (within 0.02)
   bm25_unit:clocks:port_skew/func/SS/clk: 0.067564 ns (at most 0.05), u_slice/out_data[497]$_DFF_P_/CLK at 0.5771, mean 0.6446; 71 of 1215 port registers over

The record's figures are those of the top of RTL de7675f, since no top of
RTL 04dc5a8 has been signed off with ``--record``. The setup and port
skew misses both come from the tree stage. Its balancing moves a clock
sink only onto a tree net within reach, so the slice's clock gates that
no net in reach clocks late enough stay early ("sinks -72.5 to 71.3 ps
off" after the last pass, in every run of it here). The repair after
the tree then sizes the paths that those registers launch for the early
clock, and neither the ECO nor the trim round can stage the gates later
without breaking them (run record "Collars on the partition's
synchronized mode", section Top).

Tree stage
----------

The tree stage now ends with ``delay_early_sinks``
(``flow/unit/clock_balance.tcl``). Every clock gate, every leaf buffer
that clocks registers only and every register on an inner tree net that
is more than 20 ps early gets a ``BUFx4`` in front of its clock pin. A
sink with port registers below it measures their mean against the port
registers' own mean, which sign-off holds them to, and any other sink
measures all its registers against the target of the balancing. Each
pass adds one stage to each sink still early, then estimates again and
takes out a stage that left its sink further off.

The first version measured every sink against the balancing's target,
which lies about 20 to 28 ps before the port registers' mean. It delayed 71
sinks by 75 stages and left the port registers from -54.0 to +48.5 ps
around their mean (16 over 50 ps). Measured against the port mean, 74
sinks took 94 stages and the port registers came to -27.9 to +42.6 ps,
none over. After the repair that follows the tree, though, they spread
from -75.8 to +74.2 ps (256 over): the setup repair had sent 24 clock
buffers to SLVT, the delay chain and port leaf of
``u_slice/u_head_gate/u_icg_14`` among them, which brought the head
registers behind that gate 76 ps before the mean. The repair at global routing already holds every clock buffer
and inverter for that reason (``flow/unit/reroute.tcl``). The tree stage
now does the same for both of its repairs.

.. list-table:: Tree stage, flow report (both corners in one session, placement estimate)
   :header-rows: 1

   * - tree stage
     - port registers around their mean, end of balancing
     - after the repair
     - setup (ps)
     - TNS (ps)
     - hold (ps)
   * - no delay step (every run of 8f7f3b6's flow)
     - -43.0 to +51.6, 32 over
     - not probed here
     - 
     - 
     - 
   * - delay step aimed at the target
     - -54.0 to +48.5, 16 over
     - -53.9 to +48.8, 16 over
     - -47.1
     - -2,147.9
     - -46.4
   * - aimed at the port mean
     - -27.9 to +42.6, none over
     - -75.8 to +74.2, 256 over
     - -75.3
     - -5,728.0
     - -51.6
   * - aimed at the port mean, clock cells held
     - -27.9 to +42.6, none over
     - -28.4 to +42.8, none over
     - -43.2
     - -1,194.7
     - -51.3

The spread after the repair was read with the balancing's own procedures
on the tree stage's database, with the same placement estimate, by a probe
that is not part of the flow.

Global routing
--------------

With the tree stage of commit 67d3c6f, global routing ends without
overflow and its repair leaves -8.3 ps of setup (TNS -12.9 ps), against
-53.2 ps (TNS -1,536.0 ps) on the same partition views with the flow of
8f7f3b6. The worst paths are now stream inputs into the slice's head
registers, which the input constraint times against the port registers'
mean. The repair on the routed estimate and the full route after it
leave -48.3 ps (TNS -1,379.8 ps) and -26.7 ps of hold, the worst paths
from partition BIST status pins into ``u_root/stage_data`` and from
``u_slice/out_data[522]`` into ``u_subbeat_east/out_valid``. The first
version of the delay step reached -47.7 ps (TNS -2,157.4 ps) and -35.8 ps
of hold at this point. These are the flow's own reports, with both
corners in one session and the port paths read against another reference
than sign-off's.

Detailed routing and the ECO's tables
-------------------------------------

Detailed routing took 81 minutes at 14 threads (17.8 GB at its peak). It
went from 13,349 markers through 1,834, 1,391, 51, 20, 18, 18 and 2 to one,
which stayed until the cap of 30 passes: an M3 spacing marker between
``VDD`` and ``clknet_0_u_slice/head_clk`` at (6.89, 159.55). The flow's own
report after the slew stage reads -71.3 ps of setup (TNS -819.3 ps) and
-54.8 ps of hold, against -115.1 ps (TNS -2,940.3 ps) and -54.8 ps with the
flow of 8f7f3b6.

The ECO's one-corner tables on the slew stage's result, with the sign-off
constraints and flow extraction, give the figures that sign-off judges:

.. list-table::
   :header-rows: 1

   * - routed top, RTL 04dc5a8
     - flow of 8f7f3b6
     - flow of 67d3c6f
   * - port skew at SS
     - 86.3 ps, 303 over 50 ps
     - 75.9 ps, 7 over
   * - port skew at TT
     - 58.6 ps, 197 over
     - 45.1 ps, none over
   * - port skew at FF
     - 39.9 ps
     - 32.1 ps
   * - setup at SS
     - -104.5 ps
     - -84.0 ps (``u_root/u_queue/valid[3]``), 73 endpoints
   * - hold at FF
     - -54.8 ps
     - -54.8 ps, 830 endpoints

.. code-block:: text

   block u_reset: port registers 47.3 to 47.3 ps from the mean, leaving setup 58.2 ps, 0 stages
   block u_root: port registers -75.9 to 34.2 ps from the mean, leaving setup inf ps, 0 stages
   block u_slice: port registers -8.9 to 29.4 ps from the mean, leaving setup 7.7 ps, 0 stages
   ECO plan: 0 clock pins delayed
     SS port skew 75.9 ps on 7 over, predicted 75.9 ps on 7 over
   hold: 1027 endpoints get 2218 buffers, 2 left short of setup room

The slice's port registers now lie within 9 ps before and 30 ps after the
mean. The seven registers over the limit are in ``u_root``, whose port
registers span 110 ps, so the ECO, which moves a whole block at once,
leaves them to the trim round's clock stages by pin.
The ECO planned no clock stage, took 66 hold buffers off failing setup
paths, sent 74 cells on 16 paths to their SLVT twins and gave 1,027
endpoints 2,218 hold buffers.

.. image:: bm25_unit_early_sinks.png
   :alt: bm25_unit of RTL 04dc5a8 with the flow of 67d3c6f after detailed routing, cells by kind

ECO, trim round and final stage
-------------------------------

The ECO's detailed routing took 73 minutes at 14 threads (20.7 GB at its
peak) and ended without a marker. The trim round's tables on its result
read port skew of 74.9 ps at SS (the same seven ``u_root`` registers
over), 44.2 ps at TT and 30.2 ps at FF, setup -27.1 ps at SS
(``u_slice/out_data[519]``) and hold -28.4 ps at SS, -23.3 ps at FF, at
``u_root/stage_data[45]``.

.. code-block:: text

   trim plan: 7 clock pins delayed by 16 stages, 7 registers
     3 stages ahead of u_root/node_credit[0]$_SDFF_PP0_/CLK
     2 stages ahead of u_root/node_credit[1]$_SDFF_PP0_/CLK
     3 stages ahead of u_root/packet_sent$_SDFF_PP0_/CLK
     2 stages ahead of u_root/u_queue/valid[0]$_SDFF_PP0_/CLK
     ... valid[1] to valid[3], 2 stages each
     SS port skew predicted 44.0 ps (68.6 ps at the stage's shortest delay), 7 over
     25 hold buffers taken off, 4 resized; 14 paths predicted under 10 ps, worst 1.6 ps
     hold short: u_root/stage_data[17]$_DFF_P_/D needs 1 buffers, setup room 27.9 ps
     hold short: u_root/stage_data[2]$_DFF_P_/D needs 2 buffers, setup room 57.0 ps
     hold short: u_root/stage_data[46]$_DFF_P_/D needs 1 buffers, setup room 27.9 ps
     hold short: u_root/stage_data[47]$_DFF_P_/D needs 1 buffers, setup room 29.7 ps
     hold short: u_root/stage_data[8]$_DFF_P_/D needs 2 buffers, setup room 25.9 ps
     hold short: u_root/u_queue/valid[2]$_SDFF_PP0_/D needs 2 buffers, setup room 12.1 ps
     hold: 194 endpoints get 199 buffers

The round also split 9 scan enable nets of over 90 loads, buffered 11
clock sinks over 90 ps at SS and put 131 south test nets on the spacing
rule. Its first detailed routing took 123 minutes and left five markers:
four on M6 between ``scan_out[16]`` and ``u_part3``'s obstruction at
x = 629.42 um, and one on M3 between ``net550`` and ``u_part2``'s at
(432.83, 152.82). The second routing of those two nets without the
spacing rule redid the whole design's first pass (59 minutes) and kept
the same five markers. The flow's own report after the round reads
-3.4 ps of setup (TNS -6.8 ps) and -18.2 ps of hold. The final stage took
5 minutes.

.. image:: bm25_unit_early_sinks_final.png
   :alt: bm25_unit of RTL 04dc5a8 with the flow of 67d3c6f after the final stage, M4 blue, M5 green, M6 red, M7 orange, M8 purple, M9 cyan

The picture is drawn from the final GDS by ``scripts/gds_picture.py`` with
M4 to M9.

Sign-off
--------

``make -o signoff-part signoff-unit signoff-own SIGNOFF_ARGS=--record``
at commit 0572b0f on the final stage's result:

.. code-block:: text

   SIGNOFF FAIL bm25_unit (not signed off): 25 passed; failed: routing, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, faults
   slack: setup/func/SS: -0.003398 ns (at least 0), u_slice/out_data[522]$_DFF_P_/QN to u_slice/u_head_gate/u_icg_7/ENA; 4 of 19578 endpoints miss, by 0.006822 ns in all
   slack: hold/func/FF: -0.018177 ns (at least 0), g_upper_node[6].u_node/out_valid$_SDFF_PP0_/QN to u_root/stage_data[46]$_DFF_P_/D; 11 of 19576 endpoints miss, by 0.05565 ns in all
   clocks: port_skew/func/SS/clk: 0.043751 ns (at most 0.05), u_reset/rst_n_stage$_DFF_P_/CLK at 0.7056, mean 0.6618; 0 of 1215 port registers over
   clocks: slew/func/TT: 28.129 ps (at most 60); 0 of 7935 pins over
   electrical: slew/func/SS: 0 pins over; worst g_column[1].u_spine/_684_/Y 0.3038 ns (at most 0.32)
   drc: the deck ran on 656 of the die's 3276 windows; 0 judged, 252787 markers in 17 stock rules

``routing``, ``clocks``, ``electrical`` and ``record`` failed only on
their pending rows, under which nothing failed any more; those rows are
removed. Hold at TT and SS misses by 11.8 and 8.7 ps on the same
endpoint. The run wrote the top's figures to ``runs/signoff.csv``
(22 figures, among them 190 excepted endpoints, 22 exceptions and hold
-18.2 ps). The crossing check passed, and so did LVS, IR drop (1.77%,
12.4 mV at 549.3 mW), gate-level runs, the RTL comparison and mutants.
The project's own checks passed the scan shift simulation, the reset
X-check, both floorplan checks and the power sources, and failed flat
timing.

Flat timing
-----------

``scripts/flat_timing.tcl`` on the same databases (both netlists, the
partition's extraction on each copy):

.. code-block:: text

   flat_timing func slow: setup -4.4 ps, hold -8.7 ps sram 168.4 ps, FAIL (setup, hold)
   flat_timing func fast: setup 220.7 ps, hold -18.2 ps sram 436.1 ps, FAIL (hold)
   flat_timing shift slow: setup 4488.8 ps, hold -8.7 ps, FAIL (hold)
   flat_timing shift fast: setup 4861.5 ps, hold -18.2 ps, FAIL (hold)
   flat_timing bist slow: setup -4.4 ps, hold -8.7 ps, FAIL (setup, hold)
   flat_timing bist fast: setup 220.7 ps, hold -18.2 ps, FAIL (hold)

The top's own misses come back flat with the same figures. Inside the
partitions, two hold paths of ``u_part6`` at FF (``g_bank[5].u_bank``,
``read_word[19]`` and ``read_word[20]`` into ``scan_score[3]`` and
``scan_score[4]``) miss by 1.9 ps, where the partition alone passes hold
at FF with +6.5 ps in func.

Open
----

- Hold at ``u_root/stage_data[46]`` (and ``[8]``, ``[2]``, which the
  trim plan also listed as short of setup room): the short path of
  ``[46]`` runs from
  ``g_upper_node[6].u_node/out_valid`` through an ``INVx2`` of 22 loads
  into one input of the ``AO32`` ahead of D, while its setup path comes
  through another input. The trim round buffers at the register's D pin
  only, so the setup room at D (27.9 ps at SS) barred the buffer. A
  buffer on the short path's own gate input has not been tried.
- Setup at the head clock gates' enables from ``u_slice/out_data[522]``
  (-3.4 ps at SS) is below the trim plan's prediction of +1.6 ps.
- The trim round's second routing reran the whole design for two nets
  and cleared none of their five markers; the markers are the router's
  own, against the partitions' abstract obstructions, and sign-off's
  routing check passed.
