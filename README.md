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

**Status: not signed off.** The machine that held the earlier results was
replaced, and both levels were built again from committed files. The
partition's full `signoff run` on the flow of commit 3f2010f passes 27
checks and stays open only on `electrical`: one 60-load net reaches
338.3 ps of slew against 320 at the fast corner (29 pins, pending). The
top's RTL changed again at commit f039d4f for two clock-gate enables, and
the top was taken on the flow of commit dae5cdd through global routing and
one repair round on the routed estimate, to -65.4 ps of setup and -14.9 ps
of hold on the final global route; its detailed route had not finished
when this was written. The top was last signed off (without `drc`,
`gatesim` and `rtl`) on commit effc5e5, and that run failed on slack,
clock slew and port skew, electrical slew, IR drop and levels. The RTL was frozen at commit be7a1a5 and has changed
since with the reasons that `doc/plan.rst` lists.

## Targets and results

Figures are from the partition's sign-off run on the flow of commit
3f2010f (RTL 421edee, `HEAP_DEPTH` 16, runs/part_margin.rst) and the
unit's sign-off run on the flow and RTL of commit effc5e5, unless the row
says otherwise. Timing at both levels is extracted, at SS for setup and at SS, TT
and FF for hold. All are with 5% OCV, 10% on the typical-only SRAM views (so
SRAM figures are estimates) and the specification's uncertainty.

| target | limit | result | from |
|---|---|---|---|
| clock, `bm25_part` | 1.0 GHz, no negative slack | setup +9.2 ps, hold +6.5 ps | sign-off run, runs/part_margin.rst |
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
| partition utilization | 53% | 54.1% routed (miss) | `scripts/check_floorplan.py` on the routed partition |
| scan chains, partition | 4, within 10%, at most 2,000 | 1,700 to 1,701, all shift in simulation on the routed netlist | `scripts/scan_shift/scan_shift.py` |
| scan chains, top | 4 own, 32 brought out | 1,988 to 1,989 own; all 36 shift in simulation on both routed netlists | `scripts/scan_shift/scan_shift.py` |
| SLVT share | at most 32% | 2.7% partition (routed), 5.8% top (routed, effc5e5) | floorplan check |
| static IR drop, partition | 1.0% | 0.34% with 3 mW on each SRAM | sign-off run |
| power, partition workload | none set | 66.4 mW | sign-off run |
| data pin slew, `bm25_part` | 320 ps | 338.3 ps on 29 pins at FF, within at SS | sign-off `electrical` |
| DRC, LVS, `bm25_part` | clean | pass (21,403 markers of the stock classes) | sign-off run |
| LVS, routing, `bm25_unit` | clean | pass; 0 router markers; `drc` not run on the top | sign-off run |
| gate-level runs, equivalence, `bm25_part` | pass | pass | sign-off run |
| coverage, mutants | 90%, 85% and 70% caught | 99.6% lines, 99.4% branches; 29 of 30 and 19 of 20 caught at the unit, all at the partition | `make function` |
| cells | about 231,000 | about 456,000 (51,323 placed in each partition x 8, 45,134 at the top of commit effc5e5) | partition sign-off run, top routed on effc5e5 |

## What is open

- `bm25_part` misses data pin slew at the fast corner on the 29 loads of
  one 60-load net (338.3 ps against 320). Its wire, about 120 um on M2 to
  M4 with 304 vias, sets the slew, and the global-route estimate does not
  see it, so the 10% repair margin and the SLVT swap of the driver did not
  help. The fix is to split such nets by an ECO with routing on the final
  database, and the scripted ECO stays out of the chain after two failures
  in the router (runs/part_margin.rst, runs/part_route.rst).
- The partition's routed utilization is 54.1% against the 53% that the
  outline was sized for (`scripts/check_floorplan.py`), pending.
- The top's latest run (flow of commit dae5cdd, RTL of commit f039d4f)
  reached the start of detailed routing. One round of repair on the
  global-route parasitics took setup on a fresh full route from -175.4 to
  -65.0 ps and hold from -53.8 to -10.3 ps. The worst paths now run from
  the partitions' BIST fail flags across the die into the root's status
  word, from the slice into the east sub-beat copy, and from
  `m_axis_tready` into the root queue. A second repair round, and the
  first one before the non-default rules were lifted for it, stopped in
  the router on an edge usage of 65,535. On the final global route's
  estimate 38 wire-buffer inputs break the slew limit, up to 443.5 ps
  (runs/unit_repair.rst).
- The earlier routed top (flow of commit 67d3cd8) stayed at 255 router
  markers from the fifth pass to at least the 54th, and the machine was
  replaced before it ended. The marker classes were not read. The
  detailed route now writes a marker report every four passes.
- The top has not been signed off since commit effc5e5, which failed on
  slack, clock slew and port skew, electrical slew, IR drop and levels.
  Its new power grid (1.79% VDD and 1.47% VSS in an analysis of the
  floorplan alone), the wide M7 test nets and the `structure` and
  `crossings` entries of `signoff/bm25_unit.toml` have not been through a
  sign-off run. `drc`, `gatesim` and `rtl` have never run on the top.
- `make signoff` has not run as one command. In this build, which started
  empty, `make part-final` rebuilt the partition and `make unit-final`
  took the top to detailed routing, and the partition's `signoff run`, scan shift, four-state reset and
  floorplan checks were run by the commands that the target runs.
- The column spine registers are now clocked in every cycle after the
  slice holds a beat (3,761 cycles of the workload run against 1,779).
  Gating that load flag with the router's wait for an acknowledge would
  win back part of it and has not been done.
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
