# BM25 scoring unit

The BM25 scoring unit of a search query accelerator, in ASAP7 at 1.0 GHz. It
takes posting lists on a 512-bit AXI4-Stream, scores every posting against a
tf/length weight table and a per-term IDF, accumulates the scores of 65,536
documents in SRAM, and returns the best `HEAP_DEPTH` (16) documents of each
query window on a 64-bit AXI4-Stream. One scoring partition (`bm25_part`,
ten 256x64 SRAMs) is hardened and placed eight times under a top
(`bm25_unit`) that holds the posting router and the merge tree, 80 SRAMs in
all.

![bm25_unit placed, eight partitions around the spine](runs/bm25_unit_place.png)

**Status: not signed off.** The design is at its trial netlist: RTL,
testbench, reference models, constraints and both levels through
placement. Clock trees, routing, GDS, extraction and the full sign-off run
have not been run, and no RTL freeze has been declared.

## Targets and results

Figures are from RTL 9a2af02 (`HEAP_DEPTH` 16) unless a row says otherwise.
Timing is at the slow corner with OCV and uncertainty, before the clock tree.

| target | limit | result | from |
|---|---|---|---|
| clock, `bm25_part` | 1.0 GHz | WNS -4.1 ps, TNS -33.5 ps placed | `make part-place`, runs/heap_depth.rst |
| clock, `bm25_unit` | 1.0 GHz | WNS -11.6 ps, TNS -58.9 ps placed, without the top's scan flops | `make unit-place`, runs/unit_trial.rst |
| postings a cycle, uniform | at least 14 | 14.35 | bench `workload` |
| posting latency | at most 15 cycles | 15 | bench `latency` |
| window end to last result | at most 8,400 cycles | 8,358 (worst run) | bench, all runs |
| BIST, clean run | at most 3,000 cycles | 2,569 | bench `bist` |
| throughput model, loop as built | at least 14.3 | 14.56 | `model/cycle_model.py` |
| partition utilization | 53% | 50.0% placed, 53% predicted routed | `make part-place` |
| scan chains, partition | 4, within 10%, at most 2,000 | 1,700 to 1,701 | `make part-place` |
| scan chains, top | 4 own, 32 brought out | the top's flops are not swapped or stitched yet | open |
| SLVT share | at most 32% | 3.3% partition, 2.1% top, placed | `make part-place`, `make unit-place` |
| cells | about 231,000 | about 343,000 placed (38,683 x 8 + 33,929) | runs/heap_depth.rst |
| sign-off lock, design, bench, mutants | pass | pass at both levels | `make function` |
| SRAM path setup slack, flat extracted | at least 25 ps | not run | open |
| static IR drop | 2.0% top, 1.0% partition | not run | open |
| timing in every mode, both corners, extracted | no violation | not run | open |
| DRC, LVS, antennas | clean | not run | open |

## What is open

- Clock trees, routing and GDS of both levels, the partition's hand-off
  views from the routed database, and `make signoff` with the full sign-off
  run at both levels.
- The project's own checks that need a routed design: flat timing across
  both levels in all three modes, the SRAM path margin, a scan shift
  simulation through all 36 chains, and the top's chain stitching.
- The unit's own logic has 8,033 flops, so its four chains would average
  2,008 flops against the limit of 2,000. The top needs 33 fewer flops, or
  the chain rule needs a decision, before its scan can be stitched.
- The cell count is 48% over the plan's 231,000 at the smallest accepted
  heap depth (runs/heap_depth.rst). The locked planned sizes (`cells`
  54,000 for the partition and 30,000 for the top) are twice the
  specification's estimates of 27,000 and 15,000.
- Mutant survivors that need better tests: six at the unit level (among
  them a command decode case, a spine return bit and deep heap stages) and
  three at the partition level (heap compares and a BIST collar enable),
  although both levels pass the mutant bars.
- The sign-off SDCs cut the paths from `mbist_sel` and to the BIST status
  pins as static. They rest on the bench, which changes `mbist_sel` only
  while the status is held and checks that the status pins hold; there is
  no formal proof.
- Posting latency is exactly at its limit of 15 cycles, and the worst
  window-end-to-result figure is 42 cycles inside its limit.

## Using it

The repository needs the tools of the workstation it was built on: Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from it counts as signed off.

| command | what it does |
|---|---|
| `make test` | the CI test: reference model, sign-off of lock, design, bench and mutants at both levels, the partition through placement, early sign-off of both levels, floorplan and scan checks |
| `make part-place` | partition: synthesis, floorplan, scan, power grid, placement |
| `make unit-place` | top: partition views, synthesis, floorplan, power grid, placement |
| `make model-test` | reference model self-test and cycle model |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model (`--check` compares) |
| `scripts/xcheck_reset.sh` | four-state reset simulation in Icarus |

`build/` holds every result and is rebuilt by `make` from committed files.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, command formats and ordering rules
- `doc/design_review.rst`: review findings and what covers each
- `tb/README.md`: the testbench and its runs
- `runs/runs.rst`: run table and run records
