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

**Status: not signed off.** Both levels have been taken through clock tree,
routing, extraction and GDS, and `signoff run` has been run on them. The
misses that remain are listed in `signoff/pending` and below. The RTL is
frozen at commit be7a1a5.

## Targets and results

Figures are from RTL be7a1a5 (`HEAP_DEPTH` 16) and the sign-off runs named
in each row, on the flow of commit UNIT_COMMIT. Timing is extracted, at the
slow corner for setup and at every corner for hold, with 5% OCV, 10% on the
typical-only SRAM views (so SRAM figures are estimates) and the
specification's uncertainty.

UNIT_TABLE

## What is open

UNIT_OPEN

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
