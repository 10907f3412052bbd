#!/usr/bin/env python3
"""Cell, flop and threshold-voltage counts of an ASAP7 netlist or database."""

import argparse
import json
import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def summary(counts):
    """Lines of text from a {master name: instance count} table."""
    cells = flops = gates = macros = physical = 0
    by_vt = {"LVT": 0, "RVT": 0, "SLVT": 0}
    for name, count in counts.items():
        vt = VT.search(name)
        if not vt:
            macros += count
            continue
        if PHYSICAL.match(name):
            physical += count
            continue
        cells += count
        by_vt[VT_NAMES[vt.group(1)]] += count
        if FLOP.match(name):
            flops += count
        elif CLOCK_GATE.match(name):
            gates += count
    lines = [
        f"cells {cells}",
        f"flops {flops}",
        f"clock_gates {gates}",
        f"macros {macros}",
        f"physical_cells {physical}",
    ]
    for name, count in by_vt.items():
        share = 100.0 * count / cells if cells else 0.0
        lines.append(f"{name.lower()}_cells {count} ({share:.1f}%)")
    return lines


def yosys_counts(path):
    with open(path) as file:
        modules = json.load(file)["modules"]
    counts = {}
    for module in modules.values():
        for name, count in dict(module["num_cells_by_type"]).items():
            counts[name] = counts.get(name, 0) + count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_json", help="output of Yosys 'stat -json'")
    args = parser.parse_args()
    print("\n".join(summary(yosys_counts(args.stat_json))))


if __name__ == "__main__":
    main()
