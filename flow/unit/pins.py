# bm25_unit pins: stream west, results east, test pins and clk south
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

build = os.environ["UNIT_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_blocks.odb")
block = design.getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
db_tech = design.getTech().getDB().getTech()

with open("flow/common/floorplan.toml", "rb") as file:
    figures = tomllib.load(file)
columns = int(figures["partition_columns"])


def bits(name):
    """The unit's pins of one port, in bit order."""
    found = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bterm.getName())
        if match:
            found.append((int(match.group(1) or 0), bterm))
    if not found:
        sys.exit(f"pins: no port {name}")
    return [bterm for _, bterm in sorted(found, key=lambda item: item[0])]


def tracks(layer, vertical):
    """Origin and pitch of a layer's tracks across the edge."""
    grid = block.findTrackGrid(layer)
    origin, _, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
    return origin, step


def place_row(bterms, edge, low, high, layer_names):
    """Spread pins evenly over [low, high] dbu of one edge, taking the layers in turn."""
    vertical = edge == "south"
    layers = [db_tech.findLayer(name) for name in layer_names]
    step = (high - low) / len(bterms)
    for index, bterm in enumerate(bterms):
        layer = layers[index % len(layers)]
        origin, pitch = tracks(layer, vertical)
        if step * len(layers) < 2 * pitch:
            sys.exit(f"pins: {len(bterms)} pins do not fit on the {edge} edge")
        position = low + (index + 0.5) * step
        position = origin + round((position - origin) / pitch) * pitch
        half = layer.getWidth() // 2
        depth = 6 * pitch
        pin = odb.dbBPin.create(bterm)
        if edge == "west":
            odb.dbBox.create(pin, layer, die.xMin(), position - half, die.xMin() + depth, position + half)
        elif edge == "east":
            odb.dbBox.create(pin, layer, die.xMax() - depth, position - half, die.xMax(), position + half)
        else:
            odb.dbBox.create(pin, layer, position - half, die.yMin(), position + half, die.yMin() + depth)
        pin.setPlacementStatus("FIRM")


parts = {int(re.fullmatch(r"u_part(\d+)", inst.getName()).group(1)): inst
         for inst in block.getInsts() if inst.getMaster().getName() == "bm25_part"}
spine_low = parts[0].getBBox().yMax()
spine_high = parts[columns].getBBox().yMin()
inset = 2 * dbu

# Stream and reset on the west edge, in the spine's height beside the router.
stream = bits("rst_n") + bits("s_axis_tvalid") + bits("s_axis_tready") + bits("s_axis_tlast") \
    + bits("s_axis_tuser") + bits("s_axis_tdata")
place_row(stream, "west", spine_low + inset, spine_high - inset, ["M4", "M6"])

# Result stream on the east edge, beside the merge root.
result = bits("m_axis_tvalid") + bits("m_axis_tready") + bits("m_axis_tlast") + bits("m_axis_tuser") \
    + bits("m_axis_tdata")
place_row(result, "east", spine_low + inset, spine_high - inset, ["M4", "M6"])

# Each partition's scan pins stand below its column, under the west part of
# the partition where its own test pins are, and reach the spine on M7 over
# the lower row. The partitions use nothing above M6.
for column in range(columns):
    chains = []
    for index in (column, column + columns):
        chains += bits("scan_in")[4 * index + 4:4 * index + 8] + bits("scan_out")[4 * index + 4:4 * index + 8]
    test_pins = [iterm for iterm in parts[column].getITerms()
                 if iterm.getSigType() == "SIGNAL" and re.match(r"(scan|mbist)_", iterm.getMTerm().getName())]
    low = min(iterm.getBBox().xMin() for iterm in test_pins)
    high = max(iterm.getBBox().xMax() for iterm in test_pins)
    place_row(chains, "south", low, high, ["M7"])

# clk enters in the middle of the south edge, in the channel between
# columns 1 and 2, with the unit's own test pins on either side of it.
channel_low = parts[columns // 2 - 1].getBBox().xMax()
channel_high = parts[columns // 2].getBBox().xMin()
middle = (channel_low + channel_high) // 2
own = bits("scan_en") + bits("scan_in")[:4] + bits("scan_out")[:4] + bits("mbist_mode") + bits("mbist_start") \
    + bits("mbist_sel") + bits("mbist_done") + bits("mbist_fail") + bits("mbist_sel_fail")
half = len(own) // 2
place_row(own[:half], "south", channel_low + dbu, middle - dbu, ["M7"])
place_row(bits("clk"), "south", middle - dbu // 2, middle + dbu // 2, ["M7"])
place_row(own[half:], "south", middle + dbu, channel_high - dbu, ["M7"])

placed = [bterm for bterm in block.getBTerms() if bterm.getBPins()]
missing = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if missing:
    sys.exit(f"pins: {len(missing)} ports have no pin, such as {missing[:4]}")
print(f"pins: {len(placed)} ports placed")

design.writeDb(f"{build}/2_3_pins.odb")
