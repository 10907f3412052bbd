#!/usr/bin/env python3
"""ECO plan for the routed top from the one-corner timing tables.

Reads the tables of flow/unit/eco_measure.tcl and writes the edits for
flow/unit/eco.tcl: clock delay stages for blocks that the tree clocks early
at the ports, hold buffers taken off failing setup paths, and hold buffers
added where the moves leave hold short. Prints what it predicts.
"""
import argparse
import collections
import math
import re
import statistics
import sys

# one BUFx2 stage, ps: ahead of a clock gate, and as a hold buffer at a pin
STAGE = {"SS": 30.0, "TT": 19.0, "FF": 14.0}
HOLD_BUFFER = {"SS": 30.0, "TT": 19.0, "FF": 13.0}
SKEW_AIM = 38.0
SETUP_MARGIN = 10.0
HOLD_MARGIN = 8.0
MAX_STAGES = 2


def read_table(path):
    table = {"arrival": {}, "ports": set(), "gate": {}, "pin": {}, "setup": [], "hold": [],
             "buffer": {}, "setup_path": [], "setup_cells": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "arrival":
                table["arrival"][fields[1]] = float(fields[2])
            elif kind == "port_register":
                table["ports"].add(fields[1])
            elif kind == "gate":
                # database names escape brackets, timing names do not
                table["gate"][fields[1].replace("\\", "")] = fields[2].replace("\\", "")
            elif kind == "pin":
                table["pin"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind in ("setup", "hold"):
                table[kind].append((fields[1], fields[2], float(fields[3])))
            elif kind == "buffer":
                # A port's own buffer stays, and so does a strong one or one
                # with many loads: taking off a BUFx10 with 28 loads left
                # them on a BUFx2 in the first run of this stage.
                keep = fields[5] == "1" or int(fields[6]) > 8 or not re.match(r"BUFx([234]|4f)_", fields[7])
                table["buffer"][fields[1]] = (float(fields[2]), float(fields[3]), float(fields[4]), keep)
            elif kind == "setup_path":
                table["setup_path"].append((fields[1], float(fields[2]), [field for field in fields[3:] if field]))
            elif kind == "setup_cells":
                table["setup_cells"][fields[1]] = [field for field in fields[2:] if field]
            elif kind == "reference":
                pass
            elif kind == "end":
                table["complete"] = True
            else:
                sys.exit(f"{path}:{number}: unknown row {kind}")
    if not table.get("complete") or not table["arrival"] or not table["pin"] or not table["buffer"]:
        sys.exit(f"{path}: incomplete table")
    return table


def register(pin):
    return pin.rpartition("/")[0]


def block(name):
    return name.split("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, help="MODE:CORNER:PATH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = {}
    for entry in args.table:
        mode, corner, path = entry.split(":", 2)
        tables[(mode, corner)] = read_table(path)
    main_tables = {corner: tables[("func", corner)] for corner in ("SS", "TT", "FF")}
    slow = main_tables["SS"]
    gates = next(table["gate"] for table in tables.values() if table["gate"])
    ports = set().union(*(table["ports"] for table in main_tables.values()))
    means = {corner: statistics.mean(table["arrival"].values()) for corner, table in main_tables.items()}
    count = len(slow["arrival"])

    def offset(corner, pin):
        return main_tables[corner]["arrival"][pin] - means[corner]

    # 1. clock moves, a whole block at a time
    # Moving every register and gate of a block by the same delay leaves its
    # own paths alone: only paths into and out of the block change.
    moves = {}
    for name in sorted({block(pin) for pin in ports if pin in slow["arrival"]}):
        at_ports = [pin for pin in ports if pin in slow["arrival"] and block(pin) == name]
        low = min(offset("SS", pin) for pin in at_ports)
        high = max(offset(corner, pin) for pin in at_ports for corner in STAGE)
        want = min(MAX_STAGES, round((-low - 12.0) / STAGE["SS"])) if low < -28.0 else 0
        leaving = min([slack for end, start, slack in slow["setup"]
                       if "/" in start and block(start) == name and block(end) != name] + [math.inf])
        registers = sum(1 for pin in slow["arrival"] if block(pin) == name)
        while want > 0 and (high + want * STAGE["SS"] * (1 - registers / count) > SKEW_AIM
                            or leaving - want * STAGE["SS"] < SETUP_MARGIN):
            want -= 1
        print("  block %s: port registers %.1f to %.1f ps from the mean, leaving setup %.1f ps, %d stages" % (
            name, low, high, leaving, want))
        if want > 0:
            moves[name] = want

    move = {corner: {} for corner in STAGE}
    clock_pins = {}
    for pin in slow["arrival"]:
        name = block(pin)
        if name not in moves:
            continue
        root = gates.get(pin, "")
        insertion = root + "/CLK" if root and block(root) == name else pin
        clock_pins[insertion] = moves[name]
        for corner in STAGE:
            move[corner][register(pin)] = moves[name] * STAGE[corner]
            if root and block(root) == name:
                move[corner][root] = moves[name] * STAGE[corner]
    shifted = {corner: means[corner] + sum(move[corner].get(register(pin), 0.0) for pin in main_tables[corner]["arrival"]) / count
               for corner in STAGE}

    def clock_move(corner, pin):
        # a register's or gate's pin; ports do not move
        if "/" not in pin:
            return 0.0
        return move.get(corner, {}).get(register(pin), 0.0)

    print("ECO plan: %d clock pins delayed" % len(clock_pins))
    for corner in STAGE:
        table = main_tables[corner]
        before = [abs(table["arrival"][pin] - means[corner]) for pin in ports if pin in table["arrival"]]
        after = [abs(table["arrival"][pin] + clock_move(corner, pin) - shifted[corner]) for pin in ports if pin in table["arrival"]]
        print("  %s port skew %.1f ps on %d over, predicted %.1f ps on %d over" % (
            corner, max(before), sum(value > 50.0 for value in before), max(after), sum(value > 50.0 for value in after)))

    # 2. hold buffers off the failing setup paths
    # A buffer goes when the worst hold slack through it, less its delay and
    # less the delays of the buffers already taken off the same setup paths,
    # keeps the margin in every table.
    reference_move = {corner: shifted[corner] - means[corner] for corner in STAGE}
    worst_start = {}
    for end, start, slack in sorted(slow["setup"], key=lambda row: -row[2]):
        worst_start[end] = start
    paths = []
    for end, slack, buffers in slow["setup_path"]:
        # A path from an input port counts from the reference register,
        # which moves with the mean.
        start = worst_start.get(end, "")
        predicted = slack + clock_move("SS", end) - clock_move("SS", start)
        if "/" not in start:
            predicted -= reference_move["SS"]
        paths.append([end, predicted, buffers])
    taken = set()
    spent = collections.defaultdict(lambda: collections.defaultdict(float))
    on_paths = collections.defaultdict(set)
    for index, (end, predicted, buffers) in enumerate(paths):
        for buffer in buffers:
            on_paths[buffer].add(index)
    # Buffers shared by the most failing paths go first, as each of them
    # mends all those paths at once.
    order = sorted(on_paths, key=lambda item: (-len(on_paths[item]), -slow["buffer"].get(item, (0, 0, 0, 0))[2], item))
    for buffer in order:
        failing = [index for index in on_paths[buffer] if paths[index][1] < SETUP_MARGIN]
        if not failing:
            continue
        safe = True
        for (mode, corner), table in tables.items():
            if buffer not in table["buffer"]:
                safe = False
                break
            setup, hold, delay, keep = table["buffer"][buffer]
            # an end whose clock moves later loses that much hold as well
            later = max(clock_move(corner, paths[index][0]) for index in on_paths[buffer])
            if keep or hold - delay - later - spent[buffer][(mode, corner)] < HOLD_MARGIN:
                safe = False
                break
        if not safe:
            continue
        taken.add(buffer)
        sharing = set()
        for index in on_paths[buffer]:
            paths[index][1] += slow["buffer"][buffer][2]
            sharing.update(paths[index][2])
        for other in sharing - {buffer}:
            for key, table in tables.items():
                spent[other][key] += table["buffer"][buffer][2]
    worst_left = min([path[1] for path in paths] + [math.inf])
    print("  %d hold buffers taken off failing setup paths; predicted worst setup on those paths %.1f ps" % (
        len(taken), worst_left))

    # 3. threshold voltage on the paths that still fail
    # The faster twin has the same footprint, so nothing moves. Registers
    # and the partitions keep their cells.
    # Only paths without hold buffers qualify: on the others, hold limited
    # what step 2 could take off, and faster cells would eat that hold.
    swaps = set()
    for end, predicted, buffers in paths:
        if predicted >= SETUP_MARGIN or buffers:
            continue
        for cell in slow["setup_cells"].get(end, []):
            if "$_" not in cell and "hold" not in cell and not re.fullmatch(r"u_part\d+", cell):
                swaps.add(cell)
    print("  %d cells on %d paths without hold buffers go to the SLVT twin" % (
        len(swaps), sum(1 for path in paths if path[1] < SETUP_MARGIN and not path[2])))

    # 4. hold at every endpoint after the clock moves, in every table
    need = collections.defaultdict(dict)
    for (mode, corner), table in tables.items():
        for end, start, slack in table["hold"]:
            predicted = slack - clock_move(corner, end) + clock_move(corner, start)
            if "/" not in start:
                predicted += reference_move[corner]
            if "/" not in end:
                predicted -= reference_move[corner]
            if predicted < HOLD_MARGIN:
                need[end][corner] = max(need[end].get(corner, 0.0), HOLD_MARGIN - predicted)
    added = {}
    short = []
    for end, corners in sorted(need.items()):
        wanted = max(math.ceil(value / HOLD_BUFFER[corner]) for corner, value in corners.items())
        setup = slow["pin"].get(end, (math.inf, math.inf))[0] + clock_move("SS", end)
        if "/" not in end:
            wanted = 0
        while wanted > 0 and setup - wanted * HOLD_BUFFER["SS"] < SETUP_MARGIN:
            wanted -= 1
        if wanted == 0:
            short.append((end, corners, setup))
            continue
        added[end] = wanted
    print("  hold: %d endpoints get %d buffers, %d left short of setup room" % (
        len(added), sum(added.values()), len(short)))
    for end, corners, setup in short:
        print("    short: %s needs %s ps, setup room %.1f ps" % (
            end, ", ".join("%s %.1f" % item for item in sorted(corners.items())), setup))

    with open(args.out, "w") as handle:
        handle.write("# ECO plan, written by flow/unit/eco_plan.py\n")
        for pin, stages in sorted(clock_pins.items()):
            handle.write("clock_stages {%s} %d\n" % (pin, stages))
        for buffer in sorted(taken):
            handle.write("remove_buffer {%s}\n" % buffer)
        for cell in sorted(swaps):
            handle.write("faster_twin {%s}\n" % cell)
        for end, wanted in sorted(added.items()):
            handle.write("hold_buffers {%s} %d\n" % (end, wanted))


if __name__ == "__main__":
    main()
