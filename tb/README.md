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
`ce_in` low, and reports every enabled cycle through `tb/bench_pkg.sv`. From
those reports the bench learns which 64 macros are accumulator banks (the ones
the clear sweep zeroes), times each posting to its bank write, checks that the
sweep has finished before `s_axis_tready` rises, and follows each macro
through March C- while `mbist_mode` is high. The same package can hold one
cell of one macro stuck at 0 or 1.

## Runs

| plusargs | what it checks |
|---|---|
| `+test=workload` | 1,500 beats of uniform random postings with `s_axis_tvalid` always high, then a window end; `postings_per_cycle`, the result list, `scan_cycles` |
| `+test=latency` | one lone posting to each of the 64 banks, then four lone postings each directly behind an unknown opcode; `posting_latency_cycles`, the word and address written |
| `+test=windows` | two back-to-back windows of uniform traffic with invalid postings and unknown opcodes, the first ending with three documents of `u_part7` above four of `u_part3`, a base write during the merge, and an empty window whose doc IDs wrap past 2^32, all with `m_axis_tready` high 70% of cycles |
| `+test=conflicts` | sums at and over 65,535 and both lanes on word 0 of one bank directly ahead of the window end, with 15 of the 16 entries from `u_part0`, then three updates to one word at lane spacings of 0 to 4 cycles on one slot or two |
| `+test=ordering` | a weight write and an IDF write directly behind postings that use them, a same-bank burst directly followed by a weight write, unknown opcodes that carry a live weight address, and a status read on each side of a window end with `m_axis_tready` high half the time |
| `+test=reset` | reset in mid-traffic with `s_axis_tvalid` held high and a weight write as the first beat after it, then a reset of exactly eight cycles while a result packet is part way out, and a window with 12 of its entries from `u_part1` |
| `+test=bist` | a clean BIST run; `bist_cycles`, the 80 fail bits on `mbist_sel_fail`, and status reads before and after |
| `+test=bist_fault` | a stuck cell in bank 5 of `u_part2`, in each weight table of `u_part6` and then in all 80 macros, seen on `mbist_sel_fail`, `mbist_fail` and in the status read, and the status cleared by the next start and by reset |
| `+test=bist_abort` | BIST entered during a window's scan, BIST stopped part way with an open window, then a scored window from clean banks |
| `+test=bist_cut` | a clean BIST run that gives the edge at which `mbist_done` rises, then 15 runs with `mbist_mode` falling from 12 edges before that edge to 2 after it; `mbist_done` must rise at the clean run's edge if that is at most the seventh edge of `mbist_mode` low and never otherwise, with `mbist_fail` and all 80 fail bits on `mbist_sel_fail` low; `bist_cut_done_edge` and a status read at the end |
| `+test=reset_entry` | unknown opcodes offered in every cycle through a reset of eight cycles, and then through eight cycles of `mbist_mode` with no run, each once from an idle unit and eight times with its first edge one to eight edges after a status read, so that the status packet meets the edge from which `m_axis_tvalid` must be low; `reset_ready_cycles`, `mode_ready_cycles`, `status_read_cycles` |

A window of random documents shows only the first two or three entries of
each partition's list, because the merge tree keeps 16 of 128. Some windows
therefore give one partition most of the result, so that its lower heap
stages reach `m_axis`. The first window of `conflicts` is also the first scan
after reset. Its scan starts on six scored shard indices (0, 8, 16, 24, 1 and
9), two shards of equal score that differ in index bit 9 (480 and 512) are
moved down a stage by a later entry (shard 6400), and the window end follows
a burst on word 0 of bank 0, which is the first word that the scan reads. In
`windows`, the leaf node of column 3 takes the entries of `u_part7` first, so
the merge queue of `u_part3` fills behind them.

Apart from the result lists, these checks run in every run. Edges are
counted from the first one that samples `rst_n` low or `mbist_mode` high.

- `s_axis_tready` is low, and no beat is taken on `s_axis`, from the third edge of `rst_n` low and from the fourth edge of `mbist_mode` high,
- `m_axis_tvalid` is low from the fourth edge of `rst_n` low and from the fifth edge of `mbist_mode` high,
- `s_axis_tready` stays low until every bank has been written with zero at all 256 words, and no weight table is written by the reset sweep,
- a beat offered on `m_axis` is held unchanged until it is taken,
- `mbist_done`, `mbist_fail` and `mbist_sel_fail` are low after reset and hold the last checked BIST status, and a new start clears `mbist_done` and `mbist_fail` by its eighth edge,
- from the sixth edge of `mbist_mode` high to the fifth edge of it low, every enabled cycle of a macro is the next March C- operation of its run (the address, read or write, and the all-zero or all-one word), no macro is enabled before a start or after its last operation, and every macro has made all 2,560 operations when `mbist_done` is checked,
- a run that misses one of the limits below prints `BENCH FAIL`.

The macros take their BIST side's enable and address from the sixth edge
of `mbist_mode` high, so a macro may still see functional accesses at the
first five. After `mbist_mode` falls, the engines may still make operations
at the first five edges, and the bench follows them as part of the run. The
clear sweep is tracked from the sixth edge, so that a BIST write of zeros
does not count as a cleared word. The March C- elements that may run either
way (the first w0 and the last r0) take their direction from the first
address of the element.

A BIST run has no fixed length in the interface, so `bist_cut`
takes the done edge from its clean run and starts every later run in the
same way, with `mbist_start` rising four cycles after `mbist_mode`, the
least allowed, and held for four. Its edges count the first that samples `mbist_start` high as edge 1.
A wrong run of the sweep is reported with its `ERROR` lines, and the sweep
goes on to the end before the bench fails.

| figure | limit | measured as |
|---|---|---|
| `postings_per_cycle` | at least 14.0 | valid postings over the cycles from the first to the last posting beat, both counted |
| `posting_latency_cycles` | at most 15 | rising edges from the beat's acceptance to the edge at which the bank macro takes the write |
| `scan_cycles` | at most 8,400 | edges from the window end's acceptance, or from the last beat of the packet ahead of it where that is later, to the last result beat, over windows with `m_axis_tready` high throughout |
| `bist_cycles` | at most 3,000 | edges from the rise of `mbist_start` to the edge at which `mbist_done` rises |
| `reset_ready_cycles` | at most 270 | edges from the first that samples `rst_n` high to the first that sees `s_axis_tready` high |
| `mode_ready_cycles` | at most 273 | the same from the first edge that samples `mbist_mode` low |
| `bist_restart_cycles` | at most 8 | edges from a new rise of `mbist_start` until `mbist_done` and `mbist_fail` are both low, where one of them was high |
| `bist_cut_done_edge` | at most 7 | the edge at which `mbist_done` rises in a run that completes after `mbist_mode` falls, counting the first edge that samples it low as edge 1 |
| `status_read_cycles` | exactly 6 | edges from a status read's acceptance to the taking of its first beat, with no packet ahead of it, no earlier beat still waiting in the register slice, and `m_axis_tready` high |

The latency limit holds for a posting directly behind an unknown opcode too,
because such a beat has no effect.

## Mutants

Every survivor of the mutant check gets a test that kills it, unless no
port can show the change. Two survivors of the unit's draws are of that kind. The draw of the current RTL leaves only the first of them.

**`rtl/spine_return.sv:14`, bit 5 of the reset value of `g_column[0].u_return`
stuck at 1.** Bit 5 is `ack_return[4]`, the acknowledge of `u_part4`. The
register and the router's reset flop take the same input, so they leave reset
at the same edge, and the router then sees one false acknowledge from
`u_part4` in its first cycle. At that time the router is waiting for the eight
clear sweeps and only collects acknowledges. Every partition leaves reset (or
BIST) in the same cycle and sweeps 256 words, and every column returns its
acknowledges through one register of this kind, so the real acknowledge of
`u_part4` arrives in the same cycle as the other seven. The wait therefore
ends in the same cycle with or without the early bit.

**`rtl/acc_bank.sv:182`, `read_request | write_request` stuck at 1 in
`u_part1.g_bank[1]`.** `write_address` then follows `sweep_word` in every
cycle without an update in stage A, instead of holding. The address is used
only in a cycle of `write_pending` or `scan_read`, and in every such cycle it
was loaded at the edge before (from stage A, or from a sweep request), except
for the zero write of the scan, which comes two edges after its request. The
scan serves bank b at steps 32w + 4b and `sweep_word` changes only every 32
steps, so the reload in between takes the same word. The one cycle that
differs is the first after the collars return to their functional side,
when `write_pending` can still be high from a BIST write and the collar writes
BIST data to `write_address`.
The clear sweep that follows writes zero to every word before
`s_axis_tready` rises, so the stray word is never read.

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
