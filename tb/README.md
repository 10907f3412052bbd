# Unit testbench

`bm25_tb` drives `bm25_unit` only through its ports and checks every beat on
`m_axis` against results that the reference model computed beforehand. The
stimulus and the expected beats of each run are files in `tests/cases`, written
by `tests/gen_cases.py` from `model/bm25_model.py`. The bench reads the pair
named by `+test=NAME`, steps through its operations (beats, idle cycles,
reset, BIST, fault injection, back-pressure) and compares in order. Result
data therefore never depends on timing, and the timing checks stay in the
bench.

Every input changes at the falling edge of `clk`. We did this because the
unit's clock gates open on the rising edge, and a gated flop would otherwise
see a new input at the edge that samples it.

`tb/fakeram_256x64.sv` is the macro model for the bench and for gate-level
simulation. It writes words whole, returns a pseudo-random word when read with
`ce_in` low, and reports every write through `tb/bench_pkg.sv`. From those
reports the bench learns which 64 macros are accumulator banks (the ones the
clear sweep zeroes), times each posting to its bank write, and checks that
the sweep has finished before `s_axis_tready` rises. The same package can
hold one cell of one macro stuck at 0 or 1.

## Runs

| plusargs | what it checks |
|---|---|
| `+test=workload` | 1,500 beats of uniform random postings with `s_axis_tvalid` always high, then a window end; `postings_per_cycle`, the result list, `scan_cycles` |
| `+test=latency` | one lone posting to each of the 64 banks; `posting_latency_cycles`, the word and address written |
| `+test=windows` | two back-to-back windows of uniform traffic with invalid postings and unknown opcodes, a base write during the merge, and an empty window whose doc IDs wrap past 2^32, all with `m_axis_tready` high 70% of cycles |
| `+test=conflicts` | both lanes on one bank, three updates to one word at lane spacings of 0 to 4 cycles on one slot or two, and sums at and over 65,535 |
| `+test=ordering` | a weight write and an IDF write directly behind postings that use them, a same-bank burst directly followed by a weight write, unknown opcodes that carry a live weight address, and a status read on each side of a window end with `m_axis_tready` high half the time |
| `+test=reset` | reset in mid-traffic with `s_axis_tvalid` held high and a weight write as the first beat after it, then a reset of exactly eight cycles while a result packet is part way out |
| `+test=bist` | a clean BIST run; `bist_cycles`, the 80 fail bits on `mbist_sel_fail`, and status reads before and after |
| `+test=bist_fault` | a stuck cell in bank 5 of `u_part2`, in each weight table of `u_part6` and then in all 80 macros, seen on `mbist_sel_fail`, `mbist_fail` and in the status read, and the status cleared by the next start and by reset |
| `+test=bist_abort` | BIST entered during a window's scan, BIST stopped part way with an open window, then a scored window from clean banks |

Apart from the result lists, these checks run in every run:

- `s_axis_tready` and `m_axis_tvalid` are low from the fourth edge of reset and from the eighth edge of `mbist_mode`,
- `s_axis_tready` stays low until every bank has been written with zero at all 256 words, and no weight table is written by the reset sweep,
- a beat offered on `m_axis` is held unchanged until it is taken,
- `mbist_done`, `mbist_fail` and `mbist_sel_fail` are low after reset and hold the last checked BIST status,
- a run that misses one of the limits below prints `BENCH FAIL`.

| figure | limit | measured as |
|---|---|---|
| `postings_per_cycle` | at least 14.0 | valid postings over the cycles from the first to the last posting beat, both counted |
| `posting_latency_cycles` | at most 15 | rising edges from the beat's acceptance to the edge at which the bank macro takes the write |
| `scan_cycles` | at most 8,400 | edges from the window end's acceptance to the last result beat, over windows with `m_axis_tready` high throughout |
| `bist_cycles` | at most 3,000 | edges from the rise of `mbist_start` to the edge at which `mbist_done` rises |

## Using it

The cases are regenerated with `python3 tests/gen_cases.py`, and
`python3 tests/gen_cases.py --check` fails if the committed files are out of
date. Sign-off builds the bench and runs the cases as
`signoff run signoff/bm25_unit.toml --only bench`. The bench files are
`tb/bench_pkg.sv`, `tb/fakeram_256x64.sv` and `tb/bm25_tb.sv`, with
`tests/cases` as data. `tb/kit_cells.sv` is a behavioural clock gate for the
four-state script only, because sign-off brings its own kit models.

`scripts/xcheck_reset.sh` simulates reset in four states under Icarus and
fails if a control output of the unit is unknown after `rst_n` rises. Icarus
cannot elaborate some of the RTL's constructs, so the script then simulates
the same files as elaborated by Yosys, and says so.
`scripts/xcheck_reset.sh --undriven mbist_mode` leaves one input unknown and
must fail.
