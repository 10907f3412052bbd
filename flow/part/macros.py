# bm25_part macro placement: bank row along the south edge, weight pair above it
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["PART_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_outline.odb")
block = design.getBlock()
dbu = block.getDefUnits()
core = block.getCoreArea()
site = block.getRows()[0].getSite()


def microns(value):
    return value / dbu


def snap(value, grid, origin=0):
    return origin + round((value - origin) / grid) * grid


# Macro y coordinates keep to the common grid of the rows (0.27 um) and of
# the M4 tracks (0.048 um), so that every macro pin lies on an M4 track.
y_grid = 2160 * dbu // 1000
x_grid = site.getWidth()

# the ten SRAMs, by their RTL instance path
banks = {}
weights = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "fakeram_256x64":
        continue
    name = inst.getName()
    bank = re.match(r"g_bank\\?\[(\d+)\\?\]", name)
    lane = re.match(r"g_lane\\?\[(\d+)\\?\]", name)
    if bank:
        banks[int(bank.group(1))] = inst
    elif lane:
        weights[int(lane.group(1))] = inst
    else:
        sys.exit(f"macros: SRAM {name} is neither a bank nor a weight table")
if sorted(banks) != list(range(8)) or sorted(weights) != [0, 1]:
    sys.exit(f"macros: found banks {sorted(banks)} and lanes {sorted(weights)}")

master = banks[0].getMaster()
macro_width = master.getWidth()
macro_height = master.getHeight()
channel = snap(float(os.environ["PART_PIN_CHANNEL"]) * dbu, x_grid)

# The macro is 16.72 um wide, which is not a whole number of sites, so each
# macro takes the next whole number of sites in the row.
footprint = -(-macro_width // x_grid) * x_grid
pair_width = 2 * footprint + channel


def place_pair(left, right, x, y):
    # The pins are on the macro's west edge, so the left macro is mirrored
    # and both face the channel between them.
    left.setOrient("MY")
    left.setLocation(x, y)
    right.setOrient("R0")
    right.setLocation(x + footprint + channel, y)
    for inst in (left, right):
        inst.setPlacementStatus("FIRM")
    blockage = odb.dbBlockage.create(block, x + macro_width, y, x + footprint + channel, y + macro_height)
    blockage.setSoft()


# Bank pairs abut along the south edge, outer edge to outer edge, and the
# row is centred. Each channel holds the pins of two banks and is kept
# free of logic during global placement, so that hold buffers fit there.
row_width = 4 * pair_width
row_x = snap(core.xMin() + (core.dx() - row_width) / 2, x_grid, core.xMin())
row_y = snap(core.yMin(), y_grid)
if row_y < core.yMin():
    row_y += y_grid
for pair in range(4):
    place_pair(banks[2 * pair], banks[2 * pair + 1], row_x + pair * pair_width, row_y)

# The weight pair stands above the centre of the bank row, leaving a band
# over the banks for their queues and read-modify-write registers.
band = float(os.environ["PART_BANK_BAND"]) * dbu
weight_x = snap(core.xMin() + (core.dx() - pair_width) / 2, x_grid, core.xMin())
weight_y = snap(row_y + macro_height + band, y_grid)
place_pair(weights[0], weights[1], weight_x, weight_y)
if weight_y + macro_height > core.yMax() - band:
    sys.exit(f"macros: weight pair top at {microns(weight_y + macro_height):.2f} um leaves no room at the north edge")

lines = ["bm25_part macros, from flow/part/macros.py"]
for inst in list(banks.values()) + list(weights.values()):
    box = inst.getBBox()
    lines.append(f"{inst.getName():45s} {inst.getOrient():3s} "
                 f"({microns(box.xMin()):8.3f}, {microns(box.yMin()):8.3f}) "
                 f"({microns(box.xMax()):8.3f}, {microns(box.yMax()):8.3f})")
with open(f"{build}/2_2_macros.rpt", "w") as report:
    report.write("\n".join(lines) + "\n")

design.writeDb(f"{build}/2_2_macros.odb")
