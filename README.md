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

![bm25_unit of RTL de7675f, routed after its ECO and trim round, with eight bm25_part instances: M4 blue, M5 green, M6 red, M7 orange, M8 purple, M9 cyan](runs/bm25_unit_rebuild.png)

**Status: the partition is signed off, the top is not.** The RTL of
commit 04dc5a8 moves the partition's collars onto the synchronized mode
that starts and stops its BIST engine, so that a run cut short by
`mbist_mode` counts no read that never reached a macro (run record
"Collars on the partition's synchronized mode"). The partition was built
again with the flow of 81d9329, and the top has been laid out again on
its views through its ECO, but not signed off.

- `bm25_part`, RTL 04dc5a8, flow 81d9329: **SIGNOFF PASS**, 27 checks,
  setup +17.6 ps, hold +4.9 ps (shift, FF; +6.5 ps in func), port skew
  25.7 ps at SS, 53.2% routed utilization.
- `bm25_unit` on RTL 04dc5a8: laid out on the new partition's views
  through its ECO (0 router markers) and its trim round, which left 9
  router markers between four nets and `u_part2`'s west edge; sign-off
  and flat timing have not run. The trim round's
  one-corner tables and plan predict port skew of 85.8 ps at SS and
  57.9 ps at TT against the limit of 50 ps, and setup down to -48.8 ps at
  SS, so this top is not expected to pass. The early port registers are
  the slice's head and skid registers behind 21 of its 75 clock gates,
  which the tree stage left up to 86 ps early (run record "Collars on the
  partition's synchronized mode", section Top). The top of RTL 6e57f0f
  was routed through its ECO on the earlier partition and never finished.
- The last top that reached sign-off is on RTL de7675f with the flow of
  commit f24b1ed: **SIGNOFF FAIL**, 26 checks passed, setup +9.0 ps at SS,
  hold +1.4 ps at FF, port skew 27.6 ps at SS, clock slew 47.3 ps at TT,
  open on four router markers on `scan_out[12]` and 17 scan enable pins
  over the slew limit at FF, and failed on `levels` (run record "Rebuild
  for the partition outline, the south test pins and the merge keys"). Its
  databases were on the machine that this one replaced. The figures in
  the table below that name the top come from that run.

The RTL was frozen at commit be7a1a5 and has changed since with the
reasons that `doc/plan.rst` lists.

## Targets and results

Partition figures are from the sign-off run of the partition of RTL
04dc5a8 built with the flow of 81d9329. Top figures, and flat timing, are
from the sign-off runs of the top on the RTL of de7675f (flow f24b1ed, trim
round included), on the machine before this one. Bench figures are from
the RTL of 04dc5a8. Rows that say otherwise name their run. Timing at both levels
is extracted, at SS for setup and at SS, TT and FF for hold. All are with
5% OCV, 10% on the typical-only SRAM views (so SRAM figures are
estimates) and the specification's uncertainty.

| target | limit | result | from |
|---|---|---|---|
| clock, `bm25_part` | 1.0 GHz, no negative slack | setup +17.6 ps, hold +4.9 ps (shift, FF; +6.5 ps in func) | sign-off run, flow 81d9329 |
| clock, `bm25_unit` | 1.0 GHz, no negative slack | setup +9.0 ps at SS (`s_axis_tdata[410]` into `u_slice`), hold +1.4 ps at FF, in every mode | sign-off `slack` |
| timing in every mode, flat, extracted | no violation | setup -3.7 ps (func and bist, slow, 9 endpoints, 8 inside `u_part6`), hold -3.8 ps (fast, every mode, inside `u_part6`) | `scripts/flat_timing.tcl` on the same databases |
| SRAM path setup slack, flat extracted | at least 25 ps | 147.0 ps | `scripts/flat_timing.tcl` |
| static IR drop, top | 2.0% | 1.77% VSS (12.4 mV at `u_part5`), 1.55% VDD, at 548.6 mW | sign-off `ir` |
| static IR drop, partition | 1.0% | 0.34% (2.4 mV), with 3 mW on each SRAM | sign-off `ir`, flow 81d9329 |
| clock tree, `bm25_unit` | slew at most 60 ps at typical, port registers within 50 ps | 47.3 ps; port registers within 27.6 ps of their mean at SS, 20.5 at TT, 17.6 at FF | sign-off `clocks` |
| clock tree, `bm25_part` | slew at most 60 ps at typical, port registers within 50 ps | 47.9 ps; port registers within 25.7 ps of their mean at SS | sign-off run, flow 81d9329 |
| data pin slew | 320 ps | partition passes (269.7 ps at SS); top passes at SS (312.6 ps) and TT (317.6 ps), 17 pins over at FF on one scan enable net, up to 335.5 ps | sign-off `electrical` |
| postings a cycle, uniform | at least 14 | 14.35 | bench `workload` |
| posting latency | at most 15 cycles | 15 | bench `latency` |
| window end, or the end of the packet ahead of it, to last result | at most 8,400 cycles | 8,361 (worst run) | bench, all runs |
| reset and BIST entry of `s_axis` | no beat taken while the slice is in reset | beats at edges 1 and 2 of `rst_n` low and 1 to 3 of `mbist_mode` high at most | bench, all runs, `reset_entry` |
| `s_axis_tready` after reset, after BIST | within 270 and 273 cycles | 267 and 269 | bench |
| BIST, clean run | at most 3,000 cycles | 2,570 | bench `bist` |
| BIST run cut short by `mbist_mode` | `mbist_done` only for a run complete by the fifth edge low, by the seventh; no read that missed its macro counted | done at edge 7 at the latest, never for the six earlier falls, no fail bit in 15 falls | bench `bist_cut` |
| throughput model, loop as built | at least 14.3 | 14.56 | `model/cycle_model.py` |
| partition utilization | 53% | 53.2% routed | `scripts/check_floorplan.py`, flow 81d9329 |
| top outline and channels | as planned | pass, 833.3 x 386.1 um | `scripts/check_floorplan.py` on the routed top |
| scan chains, partition | 4, within 10%, at most 2,000 | 1,700 to 1,701 | floorplan check, flow 81d9329 |
| scan chains, top | 4 own, 32 brought out | 1,982 to 1,983 own; all 36 shift in simulation on both routed netlists | `scripts/scan_shift/scan_shift.py` |
| four-state reset | no unknown control output | pass (RTL of 04dc5a8) | `scripts/xcheck_reset.sh` |
| SLVT share | at most 32% | 2.7% partition, 4.3% top (routed) | floorplan check |
| power, partition workload | none set | 66.3 mW | sign-off run, flow 81d9329 |
| DRC, LVS, `bm25_part` | clean | pass; DRC on 60 of 300 windows, 21,526 markers of the stock classes set aside by the command | sign-off run, flow 81d9329 |
| LVS, `bm25_unit` | clean | pass | sign-off `lvs` |
| routing, `bm25_unit` | clean | 4 markers on `scan_out[12]` (M6 spacing and end of line against `u_part2`) | sign-off `routing` |
| DRC, `bm25_unit` | clean | pass on 656 of the die's 3,276 windows, 0 markers judged (252,451 in the 16 stock classes set aside by the command) | sign-off `drc` |
| gate-level runs, `bm25_part` | pass | pass | sign-off run, flow 81d9329 |
| gate-level runs, `bm25_unit` | pass | pass | sign-off `gatesim` |
| RTL against final netlist, `bm25_unit` | match | pass | sign-off `rtl` |
| coverage, mutants | 90%, 85% and 70% caught | pass at both levels; one unit mutant survives the draw of 04dc5a8 | `make function` (CI on 81d9329), partition sign-off run |
| cells | about 231,000 | about 471,700 (52,408 in each partition of 04dc5a8 x 8, and 52,391 at the last routed top) | routed databases |

## What is open

- The top of RTL 04dc5a8 is not signed off. Its trim round predicts
  port skew over the limit at SS and TT: the tree stage's balancing moves
  a sink only onto a net in reach and has no step that delays a sink left
  early, so 21 clock gates of the slice stay 49 to 86 ps early, and the
  repair after the tree sized their launch paths for that early clock
  (one starts at an `INVx1` on 15 loads, 165 ps of slew). The ECO and the
  trim round cannot stage the worst gates without breaking those paths.
  The tree stage needs such a step, and the top a new build from its tree
  stage. Until it is signed off, `signoff/pending` keeps the misses of the
  last top run (RTL de7675f).
- Routing at the top: the last run left four router markers on
  `scan_out[12]`, where the trim round's spacing rule made its route jog
  on M6 to within 5 nm of `u_part2`'s obstruction (run record "Rebuild for the partition outline, the south test pins and the merge keys").
  The trim round now routes nets left with markers a second time without
  the rule, after a first routing of at most 12 passes. That pass has not
  yet run on any top.
- Data slew at the top: the scan enable net `net5891` (111 loads behind a
  `BUFx24`) read 335.5 ps at FF in the last run, 17 pins over the 320 ps
  limit, while the flow read 253.3 ps on it before the trim round's
  routing. The trim round now splits every scan enable net of over 90
  loads whatever its slew reads. On the new top it split 14 nets of 90 to
  122 loads into `BUFx12f` groups, 9 of them scan enable nets that its
  slew report alone would have left; whether the pins now pass at FF is
  for the sign-off run.
- Flat timing on the last top missed by 3.7 ps of setup (9 endpoints, 8
  inside `u_part6` and one BIST status path from `u_part5` into
  `u_root/stage_data`) and by 3.8 ps of hold inside `u_part6` at the bank
  SRAM's write data, about 10 ps worse than the partition alone. The
  partition now swaps paths under 15 ps of setup to SLVT and gives its
  SRAMs' hold checks 10 ps more margin in the flow. The same 10 ps on
  every endpoint took 5,000 more hold buffers and 54.1% utilization
  (run record "Reset entry, the BIST test pins and the partition's margins"). Neither change has been measured in flat timing.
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
- Port clock skew (27.6 ps at SS, limit 50) rests on the clock stages of
  the ECO and the trim round. On the top of RTL 309238f the tree stage
  left `u_reset/rst_n_stage` on a net of the trunk, and the tree stage is
  unchanged.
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
- `make signoff` has not run as one command from an empty build. On the
  new machine the partition was built from an empty build folder with
  `make part-final part-abstract` and signed off with `make signoff-part
  SIGNOFF_ARGS=--record`; the top's last full sign-off ran on the machine
  before it, with `make -o signoff-part signoff-unit signoff-own`.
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
| `make unit-trim` | top: the same tables on the ECO's result, a plan of small edits (clock stages by gate, hold buffers off or enlarged) and detailed routing afresh (in the chain to the final stage) |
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
