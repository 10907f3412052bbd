Partition to GDS
================

The first full pass of ``bm25_part`` through clock tree, global and detailed
routing, fill, extraction and GDS (``make part-final``, 8 threads, RTL
b4757b2, flow as of commit d15f9d7). The placed database was the same as in
:doc:`heap_depth`: 38,683 cells, WNS -4.1 ps, TNS -33.5 ps.

Clock tree
----------

The first tree hung the ten SRAM clock pins on the nearest leaf that only
buffers led back to the port. Those leaves turned out to be the ones that
feed the clock gates, so the SRAMs were clocked about 225 ps before the
gated registers that drive their pins::

   448.53 source latency g_bank[6].u_bank.u_queue.entry[1]$_DFFE_PP_/CLK ^
  -224.84 target latency g_bank[6].u_bank.u_collar.u_sram.u_macro/clk ^

The SRAM pins now go only on leaves that clock flops and nothing else. Flop
clock arrivals spread from 300 to 450 ps at the slow corner (1,503 clock
pins on the root net and 101 gated trees). The spread comes from the gated
trees, which the tree builder balances only roughly against the free ones.
Setup and hold repair after the tree then gave WNS -4.9 ps and hold +2.7 ps,
with 3,320 hold buffers. Most of them sit on scan paths, where the chains,
stitched by placement alone, hop between gated trees that arrive up to
150 ps apart.

Routing
-------

Global route with M2 and M3 reduced by 35% and M4 to M6 by 20% reported no
overflow. Repair on the routed estimate took WNS from -47.1 ps to +0.1 ps
and added 374 hold buffers, ending at WNS -0.7 ps, hold +20.0 ps (slow) and
+9.8 ps (fast).

Detailed route converged in five passes and took 75 minutes at 21 GB::

   [INFO DRT-0199]   Number of violations = 18791.
   [INFO DRT-0199]   Number of violations = 3150.
   [INFO DRT-0199]   Number of violations = 2708.
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 0.

Most of the early markers lay in the band below the intake at the north
edge, where the layout picture shows the densest wiring. The wire length is
313,571 um with 540,886 vias, mostly on M2 to M4.

=========================  =============  =============
figure                     placed         routed
=========================  =============  =============
cells (no fill or taps)    38,683         47,834
WNS, slow corner           -4.1 ps        +11.5 ps
hold, slow / fast corner   ideal clocks   +13.6 / -2.5 ps
router violations          not run        0
SLVT share                 3.3%           3.1%
=========================  =============  =============

The routed figures are from the flow's own extraction (the kit's one set of
RC rules) in ``6_final_timing.rpt``. The SRAM paths rest on a typical-only
view, so their figures are estimates.

Sign-off of the routed partition
--------------------------------

``signoff run signoff/bm25_part.toml`` on this database passed lock,
placement, size, structure, design, equiv, grid, lvs, macros, parasitics,
electrical and corners. It failed two checks::

   fail hold/shift/SS: -0.006393 ns (at least 0), scan_in[2] to post_data_q[118]$_DFF_P_/SI
   fail hold/shift/FF: -0.004038 ns (at least 0), g_bank[6].u_bank.u_collar.write_data[2]$_DFF_P_/QN
        to g_bank[6].u_bank.u_collar.u_sram.u_macro/wd_in[2]; 11 of 14446 endpoints miss
   fail synchroniser/mbist_mode: mbist_mode: matches no crossing that an earlier entry has not taken

The hold misses are small and few, so a scripted ECO on the routed database
(``flow/backend/eco.tcl``) was tried rather than another full route. It
extracts the routed design, repairs hold with a 12 ps margin, which added
661 buffers at 652 endpoints, destroys the wires of the 2,040 nets whose
pins changed or moved, and routes again incrementally. The router did not
converge::

   Completing 50% with 618584 violations.
   elapsed time = 00:07:47, memory = 23966.90 (MB).

The run was stopped, and the ECO stage stays out of the chain to the final
database until its cause is found. The hold misses of 2 to 6 ps stand open
in ``signoff/pending``.

The crossing entry was a fault of the configuration: every mode holds the
partition's ``mbist_mode`` by case analysis, so it is now listed as static
only.

The gate-level runs (``gatesim``, on the synthesized and the final netlist,
seeds 1 to 3) failed at the first clock edge in every test::

   [1000] %Error: merge_node.sv:126: Assertion failed in bm25_tb.dut.g_leaf[2].u_node:
          merge node credit overflow

The RTL bench fails the same way once its flops start from random values
(``+verilator+rand+reset+2``): the simulation-only checks looked at the
arbitrary state ahead of the first reset. They now start once their reset
has been seen (commit be7a1a5), after which the RTL bench passes with
random initial state on seeds 1 to 3. The change is outside the synthesis
guards, and the partition synthesized to the same netlist byte for byte.

The second sign-off run, on the same database with the configuration and
the checks fixed, gave::

   SIGNOFF FAIL bm25_part (not signed off): 25 passed; failed: slack, clocks

=========================  ==============================================
figure                     value
=========================  ==============================================
setup slack                +11.5 ps (func and bist, SS)
hold slack                 -6.4 ps (shift, SS), 1 to 11 endpoints a mode
clock latency, skew        334 ps, 113 ps; port registers within 40.5 ps
clock pin slew, typical    91.6 ps on 38 of 6,803 flops (limit 60 ps)
power, workload            66.2 mW, 58.8 mW of it in the SRAMs at 3 mW
static IR drop             0.34% (limit 1.0%)
utilization                53.1%
DRC, LVS, gate-level runs  pass (20,852 markers of the stock classes)
coverage, mutants          99.4% lines, 99.0% branches, 100% caught
=========================  ==============================================

Both misses stand in ``signoff/pending``.

Clock slew and the second ECO
-----------------------------

The pins over the slew limit were traced on the routed database with the
typical libraries and the final SPEF. All of them hang on eight leaf nets,
each a ``BUFx8`` driving 20 flops and one SRAM clock pin, the pin that the
tree stage hangs on the nearest register leaf::

   clkbuf_leaf_65_clk_regs/Y BUFx8_ASAP7_75t_L fanout 22 max 91.6 n 20   (g_bank[5] SRAM)
   clkbuf_leaf_30_clk_regs/Y BUFx8_ASAP7_75t_L fanout 22 max 91.2 n 15   (g_lane[0] SRAM)
   clkbuf_leaf_36_clk_regs/Y BUFx8_ASAP7_75t_L fanout 22 max 72.9 n 8    (g_lane[1] SRAM)

The leaves without an SRAM stay under 55 ps. The ECO stage was given a step
that moves each SRAM clock pin to a buffer of its own, of the leaf's size and
driven from the leaf buffer's input, so the SRAM keeps the flops' depth.
The stage ran with the guides of unchanged nets cleared (commit a3be537),
after hold repair with a 12 ps margin had added 442 buffers and 1,231 nets
had changed. The router got 10,484 guides, routed the first fifth of the die
with no marker, and then::

   Completing 30% with 623045 violations.
   Completing 100% with 1593315 violations.
   Error: checkConnectivity break, net post_data[122]

and the process ended with a segmentation fault. Clearing the guides is
therefore not enough for the router to leave the unchanged nets alone. The
ECO stays out of the chain. The SRAM buffer belongs in the tree stage, where
the next partition run will take it, together with the hold margin.

.. image:: bm25_part_route.png
