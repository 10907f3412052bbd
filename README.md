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

**Status: not signed off.** The partition has been taken again through
clock tree, routing, extraction and GDS with its SRAM clocks on buffers of
their own, and through a full `signoff run`: 23 checks pass, and data pin
slew (342.6 ps against 320 on 9 pins) is open in `signoff/pending`. The top
was last routed, streamed and signed off (without `drc`, `gatesim` and
`rtl`) on commit effc5e5, and that run fails on slack, clock slew and port
skew, electrical slew, IR drop and levels. Since then its RTL, synthesis
target, power grid and routing stages have changed on that run's reports,
and the top has been taken only to its clock tree on them. The RTL was
frozen at commit be7a1a5 and has changed since with the reasons that
`doc/plan.rst` lists.

## Targets and results

Figures are from the partition's sign-off run on commit cacd6c4 (RTL
421edee, `HEAP_DEPTH` 16) and the unit's run on the flow and RTL of commit
effc5e5, unless the row says otherwise. Timing at both levels is extracted, at SS for setup and at SS, TT
and FF for hold. All are with 5% OCV, 10% on the typical-only SRAM views (so
SRAM figures are estimates) and the specification's uncertainty.

| target | limit | result | from |
|---|---|---|---|
| clock, `bm25_part` | 1.0 GHz, no negative slack | setup +9.6 ps, hold +7.1 ps | sign-off run, runs/part_tree.rst |
| clock, `bm25_unit` | 1.0 GHz, no negative slack | setup -129.6 ps at 453 endpoints, hold -46.8 ps at FF on 184 | sign-off run, runs/unit_balance.rst |
| timing in every mode, flat, extracted | no violation | setup -146.5 ps (func, bist), hold -46.8 ps (func, shift, fast) | `scripts/flat_timing.tcl` |
| SRAM path setup slack, flat extracted | at least 25 ps | 134.9 ps | `scripts/flat_timing.tcl` |
| static IR drop, top | 2.0% | 30.3% VSS, 28.4% VDD, 544.6 mW; new grid 1.79% VDD and 1.47% VSS in an analysis of the floorplan alone (commit f8ff436) | sign-off `ir`, runs/rtl_timing.rst |
| clock tree, `bm25_unit` | slew at most 60 ps at typical, port registers within 50 ps | slew 198.5 ps on 96 of 7,953 pins; port skew 63.7 ps; latency 661 ps | sign-off run |
| clock tree, `bm25_part` | slew at most 60 ps at typical | pass | sign-off run |
| postings a cycle, uniform | at least 14 | 14.35 | bench `workload` |
| posting latency | at most 15 cycles | 15 | bench `latency` |
| window end to last result | at most 8,400 cycles | 8,361 (worst run) | bench, all runs |
| BIST, clean run | at most 3,000 cycles | 2,570 (RTL 421edee) | bench `bist` |
| throughput model, loop as built | at least 14.3 | 14.56 | `model/cycle_model.py` |
| partition utilization | 53% | 53.1% routed | sign-off run, `scripts/check_floorplan.py` |
| scan chains, partition | 4, within 10%, at most 2,000 | 1,700 to 1,701 | `make part-final`, scan shift simulation on the placed partition |
| scan chains, top | 4 own, 32 brought out | 1,988 to 1,989 own; all 36 shift in simulation on both routed netlists | `scripts/scan_shift/scan_shift.py` |
| SLVT share | at most 32% | 2.8% partition, 5.8% top (both routed) | floorplan check |
| static IR drop, partition | 1.0% | 0.34% with 3 mW on each SRAM | sign-off run |
| power, partition workload | none set | 66.4 mW | sign-off run |
| DRC, LVS, `bm25_part` | clean | pass (20,852 markers of the stock classes) | sign-off run |
| LVS, routing, `bm25_unit` | clean | pass; 0 router markers; `drc` not run on the top | sign-off run |
| gate-level runs, equivalence, `bm25_part` | pass | pass | sign-off run |
| coverage, mutants | 90%, 85% and 70% caught | 99.6% lines, 99.4% branches; 29 of 30 and 19 of 20 caught at the unit, all at the partition | `make function` |
| cells | about 231,000 | about 428,000 (47,834 x 8 + 45,134) | both routed |

## What is open

- `bm25_part` ran again from its clock tree with each SRAM clock pin on a
  buffer of its own and an 18 ps hold margin. Its full sign-off run passes
  23 checks, slack and clocks among them. Data pin slew misses by up to
  22.6 ps on 9 pins and is pending, cause not traced (runs/part_tree.rst).
  The scripted ECO on the routed database stays out of the chain, after two
  failures in the router (runs/part_route.rst).
- The routed top (commit effc5e5) missed setup on three groups of RTL
  paths: the BIST status OR of all 80 fail bits, the clock-gate enables of
  the slice and sub-beat copies behind the router's issue decision, and
  the merge queues' pop on every data select. The RTL now registers three
  status bits a partition, takes those enables from registers and selects
  queue data from the valid flags, and synthesis maps the top for 350 ps.
  Synthesis alone went from -177.1 to +129.2 ps (runs/rtl_timing.rst).
- The top has been taken on these changes only to its clock tree, where
  setup is -132.5 ps and hold -58.8 ps. The stream inputs now miss because
  the slice registers' clock spreads from 590 to 827 ps around the mean
  that the input budget counts from. The balance script moves a leaf's
  buffer as a whole, and moving gates on leaves one by one made the spread
  worse. This is the next fix.
- Global routing of that run stopped on GRT-0229 (an edge usage of 65,535)
  in the incremental route around the repair. The stage now repairs on
  placement parasitics without it, which has not run yet.
- The top's power grid was rebuilt after the 30% IR drop was traced to its
  joins to the partitions' M6 pins. An analysis of the new floorplan gives
  1.79% on VDD and 1.47% on VSS, against a limit of 2%. The reroute stage
  now widens the south test nets on M7 and repairs slew between full
  routes, for the electrical misses. The clock balance keeps re-hung
  registers within 25 um, for the clock slew misses. None of this has been
  routed or signed off yet.
- `structure` and `crossings` of the top failed for want of configuration
  entries, which are now in `signoff/bm25_unit.toml` and have not been run
  again. `levels` fails while the partition's own run fails.
- Not run on the top yet: `drc`, `gatesim` and `rtl` of the sign-off
  command, and one whole `signoff run` with every check.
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
