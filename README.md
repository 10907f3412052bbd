# BM25 scoring unit

The BM25 scoring unit of a search query accelerator, in ASAP7 at 1.0 GHz. It
takes posting lists on a 512-bit AXI4-Stream, scores every posting against a
tf/length weight table and a per-term IDF, accumulates the scores of 65,536
documents in SRAM, and returns the best `HEAP_DEPTH` (16) documents of each
query window on a 64-bit AXI4-Stream. One scoring partition (`bm25_part`,
ten 256x64 SRAMs) is hardened and placed eight times under a top
(`bm25_unit`) that holds the posting router and the merge tree, 80 SRAMs in
all.

![bm25_part routed, M4 blue, M5 green, M6 red](runs/bm25_part_route.png)

**Status: not signed off.** The partition has been taken through clock
tree, routing, extraction and GDS, and through a full `signoff run`, with
two misses open in `signoff/pending`. The top has its scan chains and a
clock tree, and has not been routed to the end yet. The RTL is frozen at
commit be7a1a5.

## Targets and results

Figures are from RTL be7a1a5 (`HEAP_DEPTH` 16), the partition's sign-off
run on the flow of commit 5deaa99 and the unit's run on the flow of commit
a3be537. Partition timing is extracted, at SS for setup and at SS, TT and FF
for hold. The top's figures are after its clock tree, on estimated
parasitics. All are with 5% OCV, 10% on the typical-only SRAM views (so SRAM
figures are estimates) and the specification's uncertainty.

| target | limit | result | from |
|---|---|---|---|
| clock, `bm25_part` | 1.0 GHz, no negative slack | setup +11.5 ps; hold -6.4 ps at 1 to 11 endpoints | sign-off run, runs/part_route.rst |
| clock, `bm25_unit` | 1.0 GHz, no negative slack | -285.9 ps setup, -3.8 ps hold after its clock tree; global route not finished | `make unit-cts`, runs/unit_route.rst |
| clock tree, `bm25_part` | slew at most 60 ps at typical | 91.6 ps on 38 of 6,803 flops; latency 334 ps, skew 113 ps | sign-off run |
| postings a cycle, uniform | at least 14 | 14.35 | bench `workload` |
| posting latency | at most 15 cycles | 15 | bench `latency` |
| window end to last result | at most 8,400 cycles | 8,361 (worst run) | bench, all runs |
| BIST, clean run | at most 3,000 cycles | 2,569 | bench `bist` |
| throughput model, loop as built | at least 14.3 | 14.56 | `model/cycle_model.py` |
| partition utilization | 53% | 53.1% routed | sign-off run, `scripts/check_floorplan.py` |
| scan chains, partition | 4, within 10%, at most 2,000 | 1,700 to 1,701 | `make part-final`, scan shift simulation on the placed partition |
| scan chains, top | 4 own, 32 brought out | 1,988 to 1,989 own; all 36 shift in simulation (routed partition, placed top) | `make unit-place`, `scripts/scan_shift/scan_shift.py` |
| SLVT share | at most 32% | 2.8% partition (routed), 8.3% top (after the tree) | floorplan check, `4_cts.rpt` |
| static IR drop, partition | 1.0% | 0.34% with 3 mW on each SRAM | sign-off run |
| power, partition workload | none set | 66.2 mW, 58.8 mW of it in the SRAMs | sign-off run |
| DRC, LVS, `bm25_part` | clean | pass (20,852 markers of the stock classes) | sign-off run |
| gate-level runs, equivalence, `bm25_part` | pass | pass | sign-off run |
| coverage, mutants | 90%, 85% and 70% caught | 99.6% lines, 99.4% branches; 29 of 30 and 19 of 20 caught at the unit, all at the partition | `make function` |
| cells | about 231,000 | about 408,000 (47,834 x 8 + 45,403) | partition routed, top after its tree |
| SRAM path setup slack, flat extracted | at least 25 ps | not run: the top is not routed yet | open |
| static IR drop, top | 2.0% | not run | open |
| timing in every mode, flat, extracted | no violation | not run | open |

## What is open

- `bm25_part` is routed, streamed and through a full sign-off run: 25
  checks pass, and hold (misses of 2 to 6 ps at a few endpoints) and the
  clock pin slew at typical (91.6 ps against 60 on 38 flops) are open in
  `signoff/pending`. The scripted ECO on the routed database did not
  converge on its first run, because the router rerouted every net that
  kept guides. Clearing the guides of unchanged nets made 24 nets reroute
  alone with no marker in a trial, but the fixed ECO has not yet run in the
  flow.
- `bm25_unit` has its own scan and a clock tree. Its tree brings the flops
  behind its 134 clock gates up to 250 ps after the ungated ones, which
  leaves setup at -285.9 ps after repair (runs/unit_route.rst). Its global
  route did not finish: the router looped on overflow, which a trial map
  places mostly in the 10 um channels between the partitions, where repair
  and hold buffers were placed. The tree and a placement blockage over the
  channels come next.
- Not run on the top yet: detailed routing, GDS, the sign-off run, flat
  timing across both levels with the SRAM margin, the scan shift through
  the routed netlists, and the top's IR drop from its bump array.
- The flow SDC of the unit still counts `mbist_start`'s input delay from the
  mean clock arrival. The sign-off SDCs count it from the clock's source.
- The locked planned sizes (`cells` 54,000 for the partition and 30,000 for
  the top) are twice the specification's estimates of 27,000 and 15,000.
  The design is far over the planned 231,000 cells once clock and hold
  buffers are in (runs/heap_depth.rst).
- Two unit-level mutants survive and are argued equivalent in
  `tb/README.md`. One partition mutant (heap stage 11 of `u_part0`) is
  caught only through the random start values of the heap's carry
  registers.
- The sign-off SDCs cut the paths from `mbist_sel` and to the BIST status
  pins as static. They rest on the bench, which changes `mbist_sel` only
  while the status is held and checks that the status pins hold; there is
  no formal proof. The partition's flow SDC (not sign-off) times `scan_en`
  with a ten-cycle multicycle, as shift runs at 100 MHz.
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
| `make unit-final` | top: partition views from the routed partition, then the same stages with eight partition instances |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the project's own checks (flat timing, scan shift, four-state reset, floorplan, bump array) |
| `make scan-shift` | scan shift simulation through the placed partition's chains |
| `make model-test` | reference model self-test and cycle model |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model (`--check` compares) |
| `scripts/xcheck_reset.sh` | four-state reset simulation in Icarus |

`build/` holds every result and is rebuilt by `make` from committed files.
A stage reruns when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, command formats and ordering rules
- `doc/design_review.rst`: review findings and what covers each
- `tb/README.md`: the testbench and its runs
- `runs/runs.rst`: run table and run records
