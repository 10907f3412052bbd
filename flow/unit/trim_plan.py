#!/usr/bin/env python3
"""Plan of the trim round on the top after its ECO.

Reads the one-corner tables of flow/unit/eco_measure.tcl, taken on the ECO's
routed result, and writes small edits for flow/unit/trim.tcl: one clock
stage or more ahead of each clock gate whose port registers sit near the
early limit, hold buffers off the paths that still miss setup, larger cells for
hold buffers that drive many loads on such paths, and hold buffers where a
clock stage leaves hold short. Prints what it predicts.
"""
import argparse
import collections
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_plan import block, read_table, register  # noqa: E402

# One BUFx2 beside a clock pin, as the ECO's first round measured it on
# 1,165 registers of u_slice, ps (run record "Timing ECO on the routed top").
STAGE_MEAN = {"SS": 14.4, "TT": 8.9, "FF": 5.6}
STAGE_LOW = {"SS": 2.1, "TT": -0.3, "FF": -2.2}
STAGE_HIGH = {"SS": 26.5, "TT": 17.7, "FF": 12.7}
HOLD_BUFFER = {"SS": 30.0, "TT": 19.0, "FF": 13.0}
PORT_SKEW = 50.0
EARLY_AIM = 46.0
# A gate far before the mean gets as many stages as bring it to about 38 ps.
EARLY_TARGET = 38.0
MAX_STAGES = 4
SETUP_MARGIN = 10.0
HOLD_MARGIN = 8.0
# A BUFx4f in place of a BUFx2 or BUFx3 with many loads takes off about
# half of the delay.
RESIZE_GAIN = 0.5
RESIZE_FROM = r"BUFx(2|3)_"
# Hold buffers that may come off. The ECO's rule keeps a BUFx6f, and in the
# rebuilt top one with 7 loads and 71 ps of hold room at FF stood on the
# worst setup path (u_root/u_queue/hold24316, 47 ps at SS).
REMOVABLE = r"BUFx([234]|4f|6f)_"
REMOVABLE_LOADS = 8
# Hold slack through a cell that its faster twin may spend, ps.
SWAP_HOLD = 5.0
# How many pins before D a short path's hold buffer may go.
PIN_DEPTH = 4


def read_paths(path):
    """The table of flow/unit/path_pins.tcl: short hold paths and pin slacks."""
    table = {"hold_path": [], "data_pin": {}}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "hold_path":
                table["hold_path"].append((fields[1], fields[2], float(fields[3]), [field for field in fields[4:] if field]))
            elif fields[0] == "data_pin":
                table["data_pin"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5])
            elif fields[0] == "end":
                complete = True
            else:
                sys.exit(f"{path}:{number}: unknown row {fields[0]}")
    if not complete or not table["data_pin"]:
        sys.exit(f"{path}: incomplete table")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, help="MODE:CORNER:PATH")
    parser.add_argument("--paths", action="append", required=True, help="MODE:CORNER:PATH of path_pins.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = {}
    cells = {}
    removable = {}
    for entry in args.table:
        mode, corner, path = entry.split(":", 2)
        tables[(mode, corner)] = read_table(path)
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "buffer":
                    cells[fields[1]] = fields[7]
                    removable[fields[1]] = (fields[5] == "0" and int(fields[6]) <= REMOVABLE_LOADS
                                            and re.match(REMOVABLE, fields[7]) is not None)
    for entry in args.paths:
        mode, corner, path = entry.split(":", 2)
        if (mode, corner) not in tables:
            sys.exit("trim plan: path pins of %s %s without its table" % (mode, corner))
        tables[(mode, corner)].update(read_paths(path))
    for key, table in tables.items():
        if "data_pin" not in table:
            sys.exit("trim plan: no path pins for %s %s" % key)
    main_tables = {corner: tables[("func", corner)] for corner in ("SS", "TT", "FF")}
    slow = main_tables["SS"]
    gates = next(table["gate"] for table in tables.values() if table["gate"])
    ports = set().union(*(table["ports"] for table in main_tables.values()))
    means = {corner: statistics.mean(table["arrival"].values()) for corner, table in main_tables.items()}

    def offset(corner, pin):
        return main_tables[corner]["arrival"][pin] - means[corner]

    # 1. clock stages ahead of early gates
    # A gate moves when its earliest port register is within 4 ps of the
    # limit. It takes the stages that bring that register to the target at
    # the stage's mean delay, fewer where its latest would pass the aim at
    # the stage's longest delay or a path that its registers launch would
    # lose the setup margin.
    by_root = collections.defaultdict(list)
    for pin in slow["arrival"]:
        root = gates.get(pin, "")
        insertion = root + "/CLK" if root else pin
        by_root[insertion].append(pin)
    moved = {}
    stages = {}
    for insertion, pins in sorted(by_root.items()):
        at_ports = [pin for pin in pins if pin in ports]
        if not at_ports:
            continue
        early = min(offset("SS", pin) for pin in at_ports)
        if early > -EARLY_AIM:
            continue
        launch = min(slow["pin"].get(register(pin) + suffix, (math.inf, math.inf))[0]
                     for pin in pins for suffix in ("/Q", "/QN"))
        wanted = min(MAX_STAGES, max(1, math.ceil((-early - EARLY_TARGET) / STAGE_MEAN["SS"])))
        number = 0
        for number in range(wanted, 0, -1):
            late = max(offset(corner, pin) + number * STAGE_HIGH[corner] for pin in at_ports for corner in STAGE_HIGH)
            if late <= EARLY_AIM and launch - number * STAGE_HIGH["SS"] >= SETUP_MARGIN:
                break
        else:
            number = 0
        if not number:
            print("  kept %s: port registers from %.1f ps, launch setup %.1f ps" % (insertion, early, launch))
            continue
        stages[insertion] = number
        for pin in pins:
            moved[register(pin)] = insertion
        if insertion != pins[0]:
            moved[register(insertion)] = insertion
    clock_pins = sorted(set(moved.values()))
    print("trim plan: %d clock pins delayed by %d stages, %d registers" % (
        len(clock_pins), sum(stages.values()), len(moved)))
    for pin in clock_pins:
        print("  %d stages ahead of %s" % (stages[pin], pin))

    count = len(slow["arrival"])

    def clock_move(corner, pin, table):
        if "/" not in pin or register(pin) not in moved:
            return 0.0
        return table[corner] * stages[moved[register(pin)]]

    for corner in STAGE_MEAN:
        table = main_tables[corner]
        shift = sum(clock_move(corner, pin, STAGE_MEAN) for pin in table["arrival"]) / count
        after = [abs(offset(corner, pin) + clock_move(corner, pin, STAGE_MEAN) - shift)
                 for pin in ports if pin in table["arrival"]]
        worst = [abs(offset(corner, pin) + clock_move(corner, pin, STAGE_LOW) - shift)
                 for pin in ports if pin in table["arrival"]]
        print("  %s port skew predicted %.1f ps (%.1f ps at the stage's shortest delay), %d over" % (
            corner, max(after), max(worst), sum(value > PORT_SKEW for value in worst)))

    # 2. hold buffers off the paths that still miss setup, worst path first
    worst_start = {}
    for end, start, slack in sorted(slow["setup"], key=lambda row: -row[2]):
        worst_start[end] = start
    paths = []
    for end, slack, buffers in slow["setup_path"]:
        start = worst_start.get(end, "")
        predicted = slack + clock_move("SS", end, STAGE_LOW) - clock_move("SS", start, STAGE_HIGH)
        paths.append([end, predicted, buffers])
    # Hold through a buffer is spent by what is taken off the paths through
    # it: the most taken off any one of them counts.
    removed = [collections.defaultdict(float) for path in paths]
    taken = set()
    resized = set()

    def hold_room(buffer, share):
        room = math.inf
        for key, table in tables.items():
            if buffer not in table["buffer"]:
                return -math.inf
            setup, hold, delay, keep = table["buffer"][buffer]
            spent = max([removed[index][key] for index, path in enumerate(paths) if buffer in path[2]] + [0.0])
            room = min(room, hold - share * delay - spent)
        return room

    def take(buffer, share):
        for index, path in enumerate(paths):
            if buffer in path[2]:
                path[1] += share * slow["buffer"][buffer][2]
                for key, table in tables.items():
                    removed[index][key] += share * table["buffer"][buffer][2]

    for path in sorted(paths, key=lambda item: item[1]):
        for buffer in path[2]:
            if path[1] >= SETUP_MARGIN:
                break
            if buffer in taken or buffer in resized or buffer not in slow["buffer"]:
                continue
            if removable.get(buffer) and hold_room(buffer, 1.0) >= HOLD_MARGIN:
                taken.add(buffer)
                take(buffer, 1.0)
    # 3. larger cells for the kept hold buffers
    for path in sorted(paths, key=lambda item: item[1]):
        for buffer in path[2]:
            if path[1] >= SETUP_MARGIN:
                break
            if buffer in taken or buffer in resized or buffer not in slow["buffer"]:
                continue
            if re.match(RESIZE_FROM, cells.get(buffer, "")) and hold_room(buffer, RESIZE_GAIN) >= HOLD_MARGIN:
                resized.add(buffer)
                take(buffer, RESIZE_GAIN)
    failing = [path for path in paths if path[1] < SETUP_MARGIN]
    print("  %d hold buffers taken off, %d resized; %d paths predicted under %.0f ps, worst %.1f ps" % (
        len(taken), len(resized), len(failing), SETUP_MARGIN, min([path[1] for path in paths] + [math.inf])))
    for end, predicted, buffers in sorted(failing, key=lambda item: item[1]):
        print("    short: %s %.1f ps" % (end, predicted))

    # 3b. faster twins on the paths that still miss the margin
    # The head clock gates' enables from u_slice/out_data[522] were left at
    # a predicted 1.6 ps and read -3.4 ps in sign-off (run record "Delay
    # stages for early clock sinks"): the plan's setup prediction is out by
    # about 5 ps, so no path under the margin is left as it is. The faster
    # twin has the same footprint. Registers, clock gates, hold buffers and
    # the partitions keep their cells, and a cell swaps only where the hold
    # slack through each of its pins keeps SWAP_HOLD above the hold margin
    # in every table: the twin also shortens the hold paths through it.
    masters = {}
    cell_holds = {}
    for key, table in tables.items():
        for pin, (direction, setup, hold, master) in table["data_pin"].items():
            cell = register(pin)
            masters[cell] = master
            cell_holds[cell] = min(cell_holds.get(cell, math.inf), hold)
    swaps = set()
    swap_ends = {}
    for end, predicted, buffers in failing:
        for cell in slow["setup_cells"].get(end, []):
            if "$_" in cell or "hold" in cell or re.fullmatch(r"u_part\d+", cell) or cell in swaps:
                continue
            master = masters.get(cell, "")
            if not re.search(r"_ASAP7_75t_[RL]$", master) or re.match(r"(SDF|DFF|ICG)", master):
                continue
            worst = cell_holds.get(cell, -math.inf)
            if worst < HOLD_MARGIN + SWAP_HOLD:
                print("    kept %s on %s: hold through it %.1f ps" % (cell, end, worst))
                continue
            swaps.add(cell)
        if end in slow["pin"]:
            swap_ends[end] = predicted - slow["pin"][end][0]
    print("  %d cells on %d paths under %.0f ps go to the SLVT twin" % (len(swaps), len(failing), SETUP_MARGIN))

    # 4. hold where the clock stages leave it short
    need = collections.defaultdict(float)
    for (mode, corner), table in tables.items():
        for end, start, slack in table["hold"]:
            predicted = slack - clock_move(corner, end, STAGE_HIGH) + clock_move(corner, start, STAGE_LOW)
            if predicted < HOLD_MARGIN:
                need[end] = max(need[end], math.ceil((HOLD_MARGIN - predicted) / HOLD_BUFFER[corner]))
    added = {}
    no_room = []
    for end, wanted in sorted(need.items()):
        setup = slow["pin"].get(end, (math.inf, math.inf))[0] + clock_move("SS", end, STAGE_LOW)
        if "/" not in end or setup - wanted * HOLD_BUFFER["SS"] < SETUP_MARGIN:
            no_room.append((end, wanted, setup))
            continue
        added[end] = wanted
    print("  hold: %d endpoints get %d buffers at D, %d lack setup room there" % (
        len(added), sum(added.values()), len(no_room)))

    # 4b. hold on the short path's own pins where D lacks setup room
    # A buffer at D delays the setup path too. On u_root/stage_data the short
    # path is the select, which enters the AO32 ahead of D on its own input,
    # while the setup path comes through another one. A buffer on a pin
    # nearer the start delays only the paths through that pin, so it goes on
    # the pin nearest D whose worst setup slack at SS keeps the margin after
    # it. Each short path of the endpoint, up to four of each table, is
    # mended in turn, counting the delays that earlier choices put on it.
    delays = collections.Counter(added)
    short = []
    for end, wanted, setup in no_room:
        paths = []
        for (mode, corner), table in tables.items():
            for path_end, start, slack, pins in table["hold_path"]:
                if path_end != end:
                    continue
                predicted = slack - clock_move(corner, end, STAGE_HIGH) + clock_move(corner, start, STAGE_LOW)
                if predicted < HOLD_MARGIN:
                    paths.append((HOLD_MARGIN - predicted, corner, start, pins))
        if not paths:
            short.append("%s: no pins of its short path in the tables" % end)
            continue
        for deficit, corner, start, pins in sorted(paths, key=lambda item: -item[0]):
            covered = sum(delays[pin] for pin in pins) * HOLD_BUFFER[corner]
            if covered >= deficit:
                continue
            chosen = None
            for pin in reversed([pin for pin in pins if pin != end][-PIN_DEPTH:]):
                if pin not in slow["data_pin"] or slow["data_pin"][pin][0] != "input":
                    continue
                count = delays[pin] + math.ceil((deficit - covered) / HOLD_BUFFER[corner])
                if slow["data_pin"][pin][1] - count * HOLD_BUFFER["SS"] >= SETUP_MARGIN:
                    chosen = (pin, count)
                    break
            if chosen is None:
                short.append("%s from %s: %.1f ps short at %s, no pin of the last %d with setup room" % (
                    end, start, deficit - covered, corner, PIN_DEPTH))
                continue
            delays[chosen[0]] = chosen[1]
    on_paths = {pin: count for pin, count in delays.items() if pin not in added}
    print("  hold: %d pins on short paths get %d buffers" % (len(on_paths), sum(on_paths.values())))
    for pin, count in sorted(on_paths.items()):
        print("    %d at %s (setup %.1f ps at SS)" % (count, pin, slow["data_pin"][pin][1]))
    for line in short:
        print("    hold short: " + line)
    added = dict(delays)

    with open(args.out, "w") as handle:
        handle.write("# trim plan, written by flow/unit/trim_plan.py\n")
        for pin in clock_pins:
            handle.write("clock_stages {%s} %d\n" % (pin, stages[pin]))
        for buffer in sorted(taken):
            handle.write("remove_buffer {%s}\n" % buffer)
        for buffer in sorted(resized):
            handle.write("resize_buffer {%s}\n" % buffer)
        for cell in sorted(swaps):
            handle.write("faster_twin {%s}\n" % cell)
        for end, adjust in sorted(swap_ends.items()):
            handle.write("setup_check {%s} %.2f %.1f\n" % (end, adjust, SETUP_MARGIN))
        for end, wanted in sorted(added.items()):
            handle.write("hold_buffers {%s} %d\n" % (end, wanted))


if __name__ == "__main__":
    main()
