# bm25_part pins on the north edge, grouped along the data flow
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

build = os.environ["PART_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_macros.odb")
block = design.getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
layer = design.getTech().getDB().getTech().findLayer(os.environ["PART_PIN_LAYER"])

with open("flow/common/floorplan.toml", "rb") as file:
    figures = tomllib.load(file)

# keep-out window
# All eight copies share these pins, and the monitor keep-out stands on the
# spine over column 1, so no pin may face it. The unit's width follows from
# this block's width and the shared figures, and the upright and flipped
# rows see the same x range.
width = die.dx() / dbu
columns = figures["partition_columns"]
channel = figures["partition_channel"]
margin = figures["top_margin"]
top_width = columns * width + (columns - 1) * channel + 2 * margin
keepout_x = figures["keepout_x_fraction"] * top_width
half = figures["keepout_size"] / 2 + figures["keepout_halo"] + float(os.environ["PART_PIN_KEEPOUT_MARGIN"])
window = None
for column in range(columns):
    origin = margin + column * (width + channel)
    if origin - half < keepout_x < origin + width + half:
        window = (keepout_x - origin - half, keepout_x - origin + half)
        lines = ["bm25_part pins, from flow/part/pins.py",
                 f"keep-out at x = {keepout_x:.2f} um in the unit, over column {column}",
                 f"no pins from x = {window[0]:.2f} to {window[1]:.2f} um"]
if window is None or window[0] < 2.0 or window[1] > width - 2.0:
    sys.exit("pins: the keep-out window does not fall inside the partition's north edge")


def bits(name):
    """The block's pins of one port, in bit order."""
    found = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bterm.getName())
        if match:
            found.append((int(match.group(1) or 0), bterm))
    if not found:
        sys.exit(f"pins: no port {name}")
    return [bterm for _, bterm in sorted(found, key=lambda item: item[0])]


# West of the window: clock, reset and the test pins, which carry no
# functional traffic.
west = bits("clk") + bits("rst_n") + bits("scan_en") + bits("scan_in") + bits("scan_out") \
    + bits("mbist_mode") + bits("mbist_start") + bits("mbist_done") + bits("mbist_fail")

# East of the window: the sub-beat next to it, posting by posting (mask bit
# and 23 data bits), so the intake sits close to the middle of the edge.
# post_valid gates the port register's clock and stands in the middle of
# the bus. The credits, acknowledgement and result list come last, beside
# the heap.
mask = bits("post_mask")
data = bits("post_data")
postings = []
for posting in range(16):
    postings.append([mask[posting]] + data[23 * posting:23 * posting + 23])
east = sum(postings[:8], []) + bits("post_valid") + bits("post_cfg") + sum(postings[8:], []) \
    + bits("post_idf") + bits("post_credit") + bits("part_ack") + bits("res_ready") \
    + bits("res_valid") + bits("res_last") + bits("res_score") + bits("res_index")

placed = {bterm.getName() for bterm in west + east}
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed and bterm.getSigType() == "SIGNAL"]
if missing or len(placed) != len(west) + len(east):
    sys.exit(f"pins: ports not placed exactly once: {missing}")

track_offset = 12 * dbu // 1000
track_pitch = layer.getPitch()
pin_width = layer.getWidth()
pin_depth = 6 * track_pitch
edge = 2 * dbu


def place_row(bterms, low, high):
    """Spread pins evenly over [low, high] um on the layer's tracks."""
    step = (high - low) * dbu / len(bterms)
    if step < 2 * track_pitch:
        sys.exit(f"pins: {len(bterms)} pins do not fit between {low:.2f} and {high:.2f} um")
    for index, bterm in enumerate(bterms):
        x = die.xMin() + low * dbu + (index + 0.5) * step
        x = track_offset + round((x - track_offset) / track_pitch) * track_pitch
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, x - pin_width // 2, die.yMax() - pin_depth, x + pin_width // 2, die.yMax())
        pin.setPlacementStatus("FIRM")
        group = re.sub(r"\[\d+\]$", "", bterm.getName())
        first, last = spans.get(group, (x, x))
        spans[group] = (min(first, x), max(last, x))


spans = {}
place_row(west, edge / dbu, window[0])
place_row(east, window[1], width - edge / dbu)
lines.append(f"{len(west)} pins west of the window, {len(east)} east of it, on {layer.getName()}")
for group, (first, last) in spans.items():
    lines.append(f"{group:12s} x = {first / dbu:7.2f} to {last / dbu:7.2f} um")
with open(f"{build}/2_3_pins.rpt", "w") as report:
    report.write("\n".join(lines) + "\n")

design.writeDb(f"{build}/2_3_pins.odb")
