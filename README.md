# BM25 scoring unit

The BM25 scoring unit of a search query accelerator, in ASAP7 at 1.0 GHz. It
takes posting lists on a 512-bit AXI4-Stream, scores every posting against a
tf/length weight table and a per-term IDF, accumulates the scores of 65,536
documents in SRAM, and returns the best `HEAP_DEPTH` (16) documents of each
query window on a 64-bit AXI4-Stream. One scoring partition (`bm25_part`,
ten 256x64 SRAMs) is hardened and placed eight times under a top
(`bm25_unit`) that holds the posting router and the merge tree, 80 SRAMs in
all.

![bm25_part of RTL 04dc5a8 routed with the flow of 81d9329, M4 blue, M5 green, M6 red](runs/bm25_part_collar_mode.png)

![bm25_unit of RTL 04dc5a8 with the flow of 67d3c6f, after its ECO, trim round and final stage, with eight bm25_part instances: M4 blue, M5 green, M6 red, M7 orange, M8 purple, M9 cyan](runs/bm25_unit_early_sinks_final.png)

**Status: the partition is signed off, the top is not: it misses setup by 3.4 ps and hold by 18.2 ps.** The RTL is that
of commit 04dc5a8, whose partition collars follow the synchronized mode
that starts and stops the BIST engine (run record "Collars on the
partition's synchronized mode").

- `bm25_part`, RTL 04dc5a8, flow 81d9329: **SIGNOFF PASS**, 28 checks,
  setup +17.6 ps, hold +4.9 ps (shift, FF; +6.5 ps in func), port skew
  25.7 ps at SS, 53.2% routed utilization. Its rebuild from an empty build
  folder on this machine gave the same figures.
- `bm25_unit`, RTL 04dc5a8, flow 67d3c6f: **SIGNOFF FAIL** in the run at commit
  0572b0f, on `slack` and on pending rows with nothing left under them,
  which are now removed; the top's one real miss is `slack`, which `signoff/pending` lists: setup -3.4 ps at SS
  (4 endpoints, from `u_slice/out_data[522]` into head clock gate
  enables) and hold -18.2 ps at FF, -11.8 ps at TT and -8.7 ps at SS at
  `u_root/stage_data[46]` (11 endpoints at FF). Port skew, clock slew, data
  slew, routing, crossings, LVS, IR drop and the other checks pass
  (run record "Delay stages for early clock sinks"). Flat timing fails
  on the same two paths and on two hold paths inside `u_part6` at FF
  (-1.9 ps).

The RTL was frozen at commit be7a1a5 and has changed since with the
reasons that `doc/plan.rst` lists.

## Targets and results

Partition figures are from the sign-off run of the partition of RTL
04dc5a8 built with the flow of 81d9329. Top figures, and flat timing, are
from the sign-off run of the top of RTL 04dc5a8 built with the flow of
67d3c6f (ECO, trim round and final stage included) at commit 0572b0f. Bench figures are from the RTL of 04dc5a8. Rows that say otherwise name their run. Timing at both levels
is extracted, at SS for setup and at SS, TT and FF for hold. All are with
5% OCV, 10% on the typical-only SRAM views (so SRAM figures are
estimates) and the specification's uncertainty.

| target | limit | result | from |
|---|---|---|---|
| clock, `bm25_part` | 1.0 GHz, no negative slack | setup +17.6 ps, hold +4.9 ps (shift, FF; +6.5 ps in func) | sign-off run, flow 81d9329 |
| clock, `bm25_unit` | 1.0 GHz, no negative slack | setup -3.4 ps at SS (`u_slice/out_data[522]` into head clock gate enables, 4 endpoints), hold -18.2 ps at FF, -11.8 ps at TT, -8.7 ps at SS (`u_root/stage_data[46]`) | sign-off `slack` |
| timing in every mode, flat, extracted | no violation | setup -4.4 ps (func, slow, head clock gate enables), hold -18.2 ps (fast, every mode, `u_root/stage_data[46]`) and -1.9 ps inside `u_part6` (fast) | `scripts/flat_timing.tcl` on the same databases |
| SRAM path setup slack, flat extracted | at least 25 ps | 168.4 ps | `scripts/flat_timing.tcl` |
| static IR drop, top | 2.0% | 1.77% (12.4 mV) at 549.3 mW | sign-off `ir` |
| static IR drop, partition | 1.0% | 0.34% (2.4 mV), with 3 mW on each SRAM | sign-off `ir`, flow 81d9329 |
| clock tree, `bm25_unit` | slew at most 60 ps at typical, port registers within 50 ps | 28.1 ps; port registers within 43.8 ps of their mean at SS, none over | sign-off `clocks` |
| clock tree, `bm25_part` | slew at most 60 ps at typical, port registers within 50 ps | 47.9 ps; port registers within 25.7 ps of their mean at SS | sign-off run, flow 81d9329 |
| data pin slew | 320 ps | partition passes (269.7 ps at SS); top passes at SS (303.8 ps), TT (283.6 ps) and FF (288.8 ps) | sign-off `electrical` |
| postings a cycle, uniform | at least 14 | 14.35 | bench `workload` |
| posting latency | at most 15 cycles | 15 | bench `latency` |
| window end, or the end of the packet ahead of it, to last result | at most 8,400 cycles | 8,361 (worst run) | bench, all runs |
| reset and BIST entry of `s_axis` | no beat taken while the slice is in reset | beats at edges 1 and 2 of `rst_n` low and 1 to 3 of `mbist_mode` high at most | bench, all runs, `reset_entry` |
| `s_axis_tready` after reset, after BIST | within 270 and 273 cycles | 267 and 269 | bench |
| BIST, clean run | at most 3,000 cycles | 2,570 | bench `bist` |
| BIST run cut short by `mbist_mode` | `mbist_done` only for a run complete by the fifth edge low, by the seventh; no read that missed its macro counted | done at edge 7 at the latest, never for the six earlier falls, no fail bit in 15 falls | bench `bist_cut` |
| throughput model, loop as built | at least 14.3 | 14.56 | `model/cycle_model.py` |
| partition utilization | 53% | 53.2% routed | `scripts/check_floorplan.py`, flow 81d9329 |
| top outline and channels | as planned | pass, 832.9 x 386.1 um | `scripts/check_floorplan.py` on the routed top |
| scan chains, partition | 4, within 10%, at most 2,000 | 1,700 to 1,701 | floorplan check, flow 81d9329 |
| scan chains, top | 4 own, 32 brought out | 1,982 to 1,983 own; all 36 shift in simulation on both routed netlists | `scripts/scan_shift/scan_shift.py` |
| four-state reset | no unknown control output | pass (RTL of 04dc5a8) | `scripts/xcheck_reset.sh` |
| SLVT share | at most 32% | 2.7% partition, 4.3% top (routed) | floorplan check |
| power, partition workload | none set | 66.3 mW | sign-off run, flow 81d9329 |
| DRC, LVS, `bm25_part` | clean | pass; DRC on 60 of 300 windows, 21,526 markers of the stock classes set aside by the command | sign-off run, flow 81d9329 |
| LVS, `bm25_unit` | clean | pass | sign-off `lvs` |
| routing, `bm25_unit` | clean | pass (the router's own report keeps 5 markers against partition obstructions) | sign-off `routing` |
| DRC, `bm25_unit` | clean | pass on 656 of the die's 3,276 windows, 0 markers judged (252,787 in the 17 stock classes set aside by the command) | sign-off `drc` |
| gate-level runs, `bm25_part` | pass | pass | sign-off run, flow 81d9329 |
| gate-level runs, `bm25_unit` | pass | pass | sign-off `gatesim` |
| RTL against final netlist, `bm25_unit` | match | pass | sign-off `rtl` |
| coverage, mutants | 90%, 85% and 70% caught | pass at both levels; one unit mutant survives the draw of 04dc5a8 | `make function` (CI on 81d9329), partition sign-off run |
| cells | about 231,000 | about 473,000 (52,408 in each partition of 04dc5a8 x 8, and 53,805 placed at the top) | routed databases, sign-off `size` |

## What is open

- The top of RTL 04dc5a8 is not signed off. With the flow of 67d3c6f it
  misses setup by 3.4 ps at SS on four head clock gate enables and hold
  by up to 18.2 ps at `u_root/stage_data[46]`, `[8]` and `[2]`, and by
  4.1 ps at FF in shift from `m_axis_tready` into `u_root/u_queue/valid[2]`,
  which the trim round clocked later; `signoff/pending` lists them. That
  trim round buffered hold at a register's D pin only, and those
  registers lacked the setup room at D; it also left setup paths under
  its 10 ps margin as they were.
- The current flow's trim round carries the mend: where D lacks setup
  room, the hold delay goes on the short path's own pin nearest D that
  has the setup room, such as its input of the gate ahead of D; cells on
  setup paths still under the margin take their SLVT twin, and then the
  drive strength that gains the endpoint most. No layout of the current
  flow has finished yet, so the top's figures in this README are those of
  the flow of 67d3c6f. The mend's plan has run on synthetic tables only;
  neither the plan nor the round's edits have run on a routed top.
- The trim round's first routing left five router markers, on
  `scan_out[16]` against `u_part3`'s obstruction (M6) and on `net550`
  against `u_part2`'s (M3). Its second routing of those two nets reran
  the whole design's first pass (59 minutes) and kept all five. Sign-off's
  `routing` check passes the top; why these nets run so close to the
  partitions' obstructions has not been traced.
- Flat timing of the top of 67d3c6f's flow misses by 1.9 ps of hold at
  FF inside `u_part6` (bank 5's read word into its scan score), where
  the partition alone passes with +6.5 ps in func. The partition's own
  hold margin does not cover the difference between flat and partition
  timing.
- The partition swaps paths under 15 ps of setup to SLVT and gives its
  SRAMs' hold checks 10 ps more margin in the flow. The same 10 ps on
  every endpoint took 5,000 more hold buffers and 54.1% utilization
  (run record "Reset entry, the BIST test pins and the partition's margins").
- `mbist_sel` has no synchronizer. Its paths to the selected fail bit's
  register are bounded to one period, which makes `mbist_sel_fail` valid
  from the third edge after a change. A simulation cannot show that
  bound, and the bench waits four cycles after each change.
- The bench cannot follow a BIST restart during a run, since the old
  run's last macro accesses would count against the new one; no run
  restarts a BIST run in progress.
- The interface gives no exact length for a BIST run, so `bist_cut` takes
  the done edge from its own clean run and assumes that a run started the
  same way ends at the same edge. It checks that no read that missed its
  macro is counted; whether every read that reached a macro is compared
  cannot be seen on clean macros, and a stuck cell cannot single out the
  last read. The bench also cannot tell a stray BIST operation at or after
  the sixth edge of `mbist_mode` low from a functional access, so that the
  engines stop there rests on the RTL and the done and fail checks.
- The bench runs take 48 to 52 s in all, over the 40 s that the sign-off
  command notes as slowing its gate-level and mutant checks.
- 22 setup endpoints of the ECO stage's first tables start at partition
  BIST status pins, which are static in the functional mode and are timed.
  The ECO repaired them. Cutting them would need an assertion in the
  partition RTL behind a functional-mode exception; neither exists.
- The flow's own stage reports (`*_timing.rpt`) load the slow and fast
  corners in one session and read the port paths against another
  reference register than sign-off does. Only the one-corner tables of
  the ECO and the trim round match sign-off. In the partition the same
  difference hid a hold miss: the flow read +19.1 ps on `scan_in[0]` into
  its first flop where sign-off read -6.5 ps. The partition's flow
  constraints now let inputs arrive 25 ps ahead of the port reference, a
  margin taken from that one path (run record "Rebuild for the partition outline, the south test pins and the merge keys").
- The partition's ECO script (`flow/backend/eco.tcl`) is not in its
  chain: routing on the old wires left over 600,000 router markers
  (run record "Partition to GDS"), as the top's first ECO trial did, which is why
  the top's ECO and trim round route afresh (about an hour each).
- The sign-off `drc` ran its deck on 656 of the die's 3,276 windows, as
  the command draws them; the others have not been checked.
- The static IR drop of the top is 1.77% on VSS against a limit of 2%;
  VSS has 80 straps and 640 feed points, VDD 85 and 680.
- The partition's routed utilization is 53.0% on the build of flow
  a77dca8. It was 54.1% on the build of ec1313b, a miss of the floorplan
  check.
- The partition's port registers lie within 42.1 ps of the mean arrival
  of all its registers at SS on the build of a77dca8, against 35.4 ps on
  ec1313b and a limit of 50 ps. The early end is the branch of the port
  clock gate `u_port_gate`: its 400 posting data registers arrive 278.8 to
  297.2 ps against a mean of 319.7 ps in `scripts/port_clock_probe.tcl`
  (flow extraction, SS; `runs/part_port_clock.txt`). What moved the figure
  from the ec1313b build was not separated. The unit's views write the
  same all-register mean as their `.latency` figure, since the search from
  the ports reaches nearly every flop through the scan enable tree.
- `make signoff` from an empty build folder has not been run on the
  current flow. The partition of 81d9329's flow was rebuilt from an empty
  build folder with `make part-final` and signed off with `make
  signoff-part`; the top of 67d3c6f's flow was built stage by stage, its
  tree, global routing and repair stages in a second build folder with the
  same committed files and taken over by their content stamps. On that
  machine the top's detailed routing took 81 minutes, and its ECO and trim
  round 81 and 195 (the trim round's second routing alone 59). A rebuild
  from an empty build folder at commit 2730680, on a machine of the same
  kind, took about 115 minutes for the partition; the top's detailed
  routing there had run 145 minutes and three passes (13,522, 1,798 and
  1,350 markers) when it was stopped, so the chain from an empty build
  folder to the top's sign-off takes over ten hours. That rebuild gives
  no figures in this README.
- The top's repair stage after global routing logs a failed repair step
  and goes on (`flow/unit/reroute.tcl`), so a tool error there shows only
  in its log and in the next stage's figures.
- The column spine registers are clocked in every cycle after the slice
  holds a beat. Gating that load flag with the router's wait for an
  acknowledge would win back part of the power and has not been done.
- The locked planned sizes (`cells` 54,000 for the partition and 30,000 for
  the top) are twice the specification's estimates of 27,000 and 15,000.
  The design is far over the planned 231,000 cells once clock and hold
  buffers are in (run record "Heap depth").
- One unit-level mutant (`rtl/spine_return.sv:14`) survives the draw of
  04dc5a8 and is argued equivalent in `tb/README.md`, with one survivor
  of an earlier draw. In an earlier draw one partition mutant (heap stage
  11 of `u_part0`) was caught only through the random start values of the
  heap's carry registers. The partition's draw of 04dc5a8 caught 30 of 30.
- The sign-off SDCs cut the paths to the BIST status pins as static. That
  rests on the bench, which checks that the status pins hold; there is no
  formal proof. The partition's flow SDC (not sign-off) times `scan_en`
  with a ten-cycle multicycle, as shift runs at 100 MHz.
- `NODE_ENTRY_W` in the RTL package is declared and not used.
- Posting latency is exactly at its limit of 15 cycles.

## Using it

The repository needs the tools of the workstation it was built on: Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

| command | what it does |
|---|---|
| `make test` | the CI test: reference model, sign-off of lock, design, bench, mutants and coverage at both levels, the partition through placement, early sign-off of both levels, floorplan and scan checks |
| `make part-final` | partition: synthesis, floorplan, scan, power grid, placement, clock tree, routing, extraction, GDS |
| `make unit-final` | top: partition views from the routed partition, then the same stages with eight partition instances, the ECO stage, the trim round and the final stage |
| `make unit-eco` | top: timing tables one mode and corner a session, the ECO plan, the edits and detailed routing afresh on the routed top (in the chain to the final stage) |
| `make unit-trim` | top: the same tables on the ECO's result with the pins of every hold path under 100 ps, a plan of small edits (clock stages by gate, hold buffers off or enlarged, SLVT twins and then drive strengths on setup paths under the 10 ps margin, hold buffers at D or, where D lacks setup room, on the short path's own pin) and detailed routing afresh (in the chain to the final stage) |
| `make signoff` | both levels to GDS, then `signoff run` at both levels and the project's own checks (flat timing, scan shift, four-state reset, floorplan, bump array) side by side; `SIGNOFF_ARGS=--record` records the figures |
| `make scan-shift` | scan shift simulation through the placed partition's chains |
| `make model-test` | reference model self-test and cycle model |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model (`--check` compares) |
| `scripts/xcheck_reset.sh` | four-state reset simulation in Icarus |
| `$PYTHON_EXE scripts/gds_picture.py GDS PNG --layers M4,M5,M6` | a routed layout picture for `runs/`, metal layers of the GDS drawn with the KLayout module |

`build/` holds every result and is rebuilt by `make` from committed files.
A stage reruns when the content of its inputs changes. Every stage runs at
`THREADS` (12) threads except the top's detailed routing and ECO, which run
at `UNIT_ROUTE_THREADS` (14); both counts are part of the stages' stamps,
since the tools repeat their results only at the same count. The four
timing sessions of the ECO and of the trim round run side by side at 3
threads each.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, command formats and ordering rules
- `doc/design_review.rst`: review findings and what covers each
- `tb/README.md`: the testbench and its runs
- `runs/runs.rst`: run table and run records
