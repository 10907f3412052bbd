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

![bm25_unit routed with eight bm25_part instances](runs/bm25_unit_route.png)

**Status: the partition is signed off, the top is not.** The machine was
replaced again, and both levels were built from an empty build. The
partition `bm25_part`, on the flow of commit 6901961 (fanout held to 40
loads) and the RTL of commit 421edee, passes its full `signoff run`:
SIGNOFF PASS, setup +7.5 ps, hold +4.2 ps (runs/part_fanout.rst). The top
`bm25_unit`, on the RTL of commit f039d4f, the flow of commit 2a73316
through detailed routing and that of commit 368cef6 for its slew and final
stages, was placed, routed and streamed with eight instances of
that partition, and its first full `signoff run` with every check ends
SIGNOFF FAIL: slack, clocks and electrical are open, and gatesim, rtl,
macros, routing, drc, lvs and record fail (ir and levels failed only on
pending rows that no longer matched anything; those rows are removed).
So that the top could be routed while the partition was still in
detailed routing, that top was laid out on the partition's early views
(from its global route). The routed partition clocks its port registers about
97 ps later than those views said, its LEF reaches 2 um further south,
and sign-off reads the routed views, so part of the hold misses, the LEF
difference and the three shorts come from that short cut, which `make
signoff` does not take (runs/unit_views.rst). The RTL was frozen at
commit be7a1a5 and has changed since with the reasons that `doc/plan.rst`
lists.

## Targets and results

Figures are from the partition's sign-off run on the flow of commit
6901961 (RTL 421edee, `HEAP_DEPTH` 16, runs/part_fanout.rst) and the
top's sign-off run on the RTL of commit f039d4f and the flows of commits
2a73316 and 368cef6, laid out on the partition's early views and signed off on its
routed ones (runs/unit_views.rst), unless the row says otherwise. Timing
at both levels is extracted, at SS for setup and at SS, TT and FF for
hold. All are with 5% OCV, 10% on the typical-only SRAM views (so SRAM
figures are estimates) and the specification's uncertainty.

| target | limit | result | from |
|---|---|---|---|
| clock, `bm25_part` | 1.0 GHz, no negative slack | setup +7.5 ps, hold +4.2 ps | sign-off run |
| clock, `bm25_unit` | 1.0 GHz, no negative slack | setup -54.8 ps on 62 endpoints; hold -50.0 ps at SS on 121, -45.0 ps at FF on 530 | sign-off run |
| timing in every mode, flat, extracted | no violation | setup -153.0 ps (func, slow), -150.6 ps (bist, slow); hold -60.6 ps (func, fast) | `scripts/flat_timing.tcl` on the same databases |
| SRAM path setup slack, flat extracted | at least 25 ps | 87.5 ps | `scripts/flat_timing.tcl` |
| static IR drop, top | 2.0% | 1.45% VDD, 1.18% VSS, at 547.0 mW | sign-off `ir` |
| static IR drop, partition | 1.0% | pass, with 3 mW on each SRAM | sign-off `ir` |
| clock tree, `bm25_unit` | slew at most 60 ps at typical, port registers within 50 ps | slew passes; port registers up to 77.3 ps from their mean at SS on 147 of 1,347 | sign-off `clocks` |
| clock tree, `bm25_part` | slew at most 60 ps at typical | pass | sign-off run |
| data pin slew | 320 ps | partition passes; top 352.9 ps on one pin | sign-off `electrical` |
| postings a cycle, uniform | at least 14 | 14.35 | bench `workload` |
| posting latency | at most 15 cycles | 15 | bench `latency` |
| window end to last result | at most 8,400 cycles | 8,361 (worst run) | bench, all runs |
| BIST, clean run | at most 3,000 cycles | 2,570 (RTL 421edee) | bench `bist` |
| throughput model, loop as built | at least 14.3 | 14.56 | `model/cycle_model.py` |
| partition utilization | 53% | 54.2% routed (miss) | `scripts/check_floorplan.py` on the routed partition |
| top outline and channels | as planned | pass, 826.0 x 382.9 um | `scripts/check_floorplan.py` on the routed top |
| scan chains, partition | 4, within 10%, at most 2,000 | 1,700 to 1,701 | floorplan check |
| scan chains, top | 4 own, 32 brought out | 1,995 to 1,996 own; all 36 shift in simulation on both routed netlists | `scripts/scan_shift/scan_shift.py` |
| four-state reset | no unknown control output | pass (RTL) | `scripts/xcheck_reset.sh` |
| SLVT share | at most 32% | 2.7% partition, 4.1% top (routed) | floorplan check |
| power, partition workload | none set | 66.2 mW | sign-off run |
| DRC, LVS, `bm25_part` | clean | pass (21,585 markers of the stock classes set aside by the command) | sign-off run |
| LVS, `bm25_unit` | clean | 3 shorts of south `scan_out` wires into partitions | sign-off `lvs` |
| routing, `bm25_unit` | clean | 255 Rect Only markers on M7 | sign-off `routing` |
| DRC, `bm25_unit` | clean | on 648 of 3,237 windows: 441,792 V8 spacing markers in the grid's M6 to M9 via stacks, 507 M7 and 32 M9 width markers in the grid, 68 M7 markers on the 0.16 um test-net rule, 1 M4 bend | sign-off `drc` |
| gate-level runs, `bm25_part` | pass | pass | sign-off run |
| gate-level runs, `bm25_unit` | pass | one random start fails in each netlist (heap credit check during reset) | sign-off `gatesim` |
| RTL against final netlist, `bm25_unit` | match | one register group differs (`g_inner_queue[5].u_queue.data_chain`) | sign-off `rtl` |
| coverage, mutants | 90%, 85% and 70% caught | pass at both levels; two unit mutants survive | `make function`, sign-off runs |
| cells | about 231,000 | about 458,800 (51,108 in each partition x 8, 49,973 at the top) | routed databases of this build |

## What is open

- The top has not been signed off. Its sign-off run is listed above and
  in `signoff/pending` row by row. The next top run must be laid out on
  the routed partition's views, as `make signoff` does: a second top on
  those views (build `v6`) was in detailed routing when this was written, with 12,055 markers
  after the first pass and no M7 rule (runs/unit_views.rst).
- DRC at the top, first run: the grid's M6 to M9 via stacks use a cut
  pitch of 0.078 um, which breaks V8 spacing (441,792 markers on a fifth
  of the die); the M8 to M9 joins already use 0.114 um. M9 straps of more
  than 2 um and M7 shapes wider than 640 nm across break the width
  rules. The 0.16 um M7 test-net rule adds bends and widths that M7
  forbids. These need changes to `flow/unit/pdn.tcl`, not yet made.
- `runs/signoff.csv` has no row for the top; the next full run of the top
  is to be made with `--record`.
- Setup at the top: the partitions' BIST fail flags reach the root's
  status word straight across the die (-54.8 ps at sign-off), and flat
  timing reads `m_axis_tready` into the root queue at -153.0 ps against
  -43.5 ps in the sign-off run. The ports' delays count from the register
  nearest the mean clock arrival: in the sign-off run that mean covers the
  top's registers (575.6 ps), in the flat run the partitions' registers
  too (692.1 ps), and those arrive late here because of the short cut
  above. The 116.5 ps between the two is the gap.
- Hold at the top (-50.0 ps at SS, -45.0 ps at FF) lies at the partition
  boundaries, where the short cut above puts about 97 ps of skew.
- Port registers of the root queue spread up to 77.3 ps from their mean
  (limit 50).
- Gate-level runs of the top fail from one random start in each netlist
  on the partition heap's credit check, 4 ns into reset. The check starts
  once it has seen a reset, and a random start can give a reset pulse
  before the real reset has passed the reset stages. That reading comes
  from the time stamp and the reset chain; no trace was read, and the
  bench has not been changed.
- The sign-off `rtl` check finds one register group of the top whose next
  state differs from the RTL, `g_inner_queue[5].u_queue.data_chain`,
  although the final and synthesised netlists are proved equal. Not yet
  read.
- The 85 south test nets cross a lower partition on M7. On their 0.16 um
  rule they left 255 Rect Only markers (M7 allows rectangles only); at the
  default width, from commit 2a34f40 on, their slew will show instead.
  Moving those pins is the fix left open.
- The top's reroute stage repairs on the routed estimate without an
  incremental route, since the incremental route stopped it on GRT-0229
  twice. Setup on the next full route came out at -91.0 ps against -65.0
  ps with the incremental route in the run before.
- The partition's routed utilization is 54.2% against the 53% that the
  outline was sized for. `doc/plan.rst` gives the outline that this
  routed area calls for (about 196.1 x 142.7 um); the built one has not
  moved.
- `make signoff` has not run as one command. This build ran the commands
  that it runs, except that the top's views came from the partition's
  global route, and the partition's sign-off was repeated once after its
  stale pending row was removed.
- The column spine registers are clocked in every cycle after the slice
  holds a beat. Gating that load flag with the router's wait for an
  acknowledge would win back part of the power and has not been done.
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
| `$PYTHON_EXE scripts/gds_picture.py GDS PNG --layers M4,M5,M6` | a routed layout picture for `runs/`, metal layers of the GDS drawn with the KLayout module |

`build/` holds every result and is rebuilt by `make` from committed files.
A stage reruns when the content of its inputs changes. Every stage runs at
`THREADS` (8) threads except the top's detailed routing, which runs at
`UNIT_ROUTE_THREADS` (14); both counts are part of the stages' stamps,
since the tools repeat their results only at the same count.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, command formats and ordering rules
- `doc/design_review.rst`: review findings and what covers each
- `tb/README.md`: the testbench and its runs
- `runs/runs.rst`: run table and run records
