# bm25_unit partitions in two rows around the spine, and the monitor keep-out
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

build = os.environ["UNIT_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_outline.odb")
block = design.getBlock()
dbu = block.getDefUnits()
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()
db_tech = design.getTech().getDB().getTech()

with open("flow/common/floorplan.toml", "rb") as file:
    figures = tomllib.load(file)
with open(f"{build}/floorplan.toml", "rb") as file:
    plan = tomllib.load(file)


def to_dbu(microns):
    return int(round(microns * dbu))


def microns(value):
    return value / dbu


def snap(value, grid, origin=0):
    return origin + round((value - origin) / grid) * grid


# the partitions, by their RTL instance names
columns = int(figures["partition_columns"])
rows = int(figures["partition_rows"])
parts = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "bm25_part":
        continue
    match = re.fullmatch(r"u_part(\d+)", inst.getName())
    if not match:
        sys.exit(f"blocks: partition {inst.getName()} has no index")
    parts[int(match.group(1))] = inst
if sorted(parts) != list(range(columns * rows)):
    sys.exit(f"blocks: found partitions {sorted(parts)}")

# Column c holds u_part<c> below the spine, upright, and u_part<c+4> above
# it, flipped about x, so that every north edge faces the spine.
x_grid = to_dbu(plan["x_grid"])
pitch = to_dbu(plan["part_width"] + figures["partition_channel"])
bottom_y = snap(to_dbu(figures["top_margin"]), row_height, core.yMin())
top_y = snap(to_dbu(plan["spine_top"]), row_height, core.yMin())
for index, inst in sorted(parts.items()):
    column = index % columns
    x = snap(to_dbu(figures["top_margin"]) + column * pitch, x_grid)
    inst.setOrient("R0" if index < columns else "MX")
    inst.setLocation(x, bottom_y if index < columns else top_y)
    inst.setPlacementStatus("FIRM")

# Every partition pin must land on a track of the unit.
for inst in parts.values():
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        for layer, box in iterm.getGeometries():
            grid = block.findTrackGrid(layer)
            origin, count, step = grid.getGridPatternX(0)
            centre = (box.xMin() + box.xMax()) // 2
            if layer.getDirection() == "VERTICAL" and (centre - origin) % step:
                sys.exit(f"blocks: {inst.getName()}/{iterm.getMTerm().getName()} is off the {layer.getName()} tracks")

# channels and spine as placed
lower = [parts[column].getBBox() for column in range(columns)]
upper = [parts[columns + column].getBBox() for column in range(columns)]
channels = [microns(lower[column + 1].xMin() - lower[column].xMax()) for column in range(columns - 1)]
spine = microns(upper[0].yMin() - lower[0].yMax())
print(f"blocks: channels {', '.join(f'{width:.3f}' for width in channels)} um, spine {spine:.3f} um")
if max(channels) > 12.0:
    sys.exit("blocks: a channel between partitions is wider than 12 um")

# Monitor keep-out: no cell and no wire on M1 to M7. Rows are cut over it
# and one row beyond each edge, because a rail that touches the keep-out
# loses its M1 over it and would leave those cells unpowered. Its hard
# placement blockage is added after global placement, which counts such a
# blockage as fixed area in every region and then finds them overfull.
size = to_dbu(plan["keepout"])
centre_x = to_dbu(plan["keepout_x"])
centre_y = (lower[0].yMax() + upper[0].yMin()) // 2
keepout = odb.Rect(centre_x - size // 2, centre_y - size // 2, centre_x + size // 2, centre_y + size // 2)
if keepout.yMin() < lower[0].yMax() or keepout.yMax() > upper[0].yMin():
    sys.exit("blocks: the keep-out does not fit in the spine")
for number in range(1, 8):
    layer = db_tech.findLayer(f"M{number}")
    odb.dbObstruction.create(block, layer, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())

# Rows in the spine and under the south test pins
# With rows everywhere, repair and hold buffers filled the 10 um channels
# and the margins, where the partitions' pins and blockages leave almost no
# tracks, and global routing overflowed there (run record "Unit scan, clock tree and routing"). So the
# channels get no rows, and the south margin only a short band under each
# group of test pins, for the port buffers. Without it, each south input
# drove about 150 um of M7 to a buffer in the spine, 639 ps of slew at the
# slow corner (run record "Trim round on the top after its ECO").
pin_groups = []
for column in range(columns):
    test_pins = [iterm.getBBox() for iterm in parts[column].getITerms()
                 if iterm.getSigType() == "SIGNAL" and re.match(r"(scan|mbist)_", iterm.getMTerm().getName())]
    pin_groups.append((min(box.xMin() for box in test_pins), max(box.xMax() for box in test_pins)))
pin_groups.append((lower[columns // 2 - 1].xMax(), lower[columns // 2].xMin()))
band_rows = 4
band_pad = to_dbu(2.0)
band_top = core.yMin() + band_rows * row_height
if band_top > lower[0].yMin():
    sys.exit("blocks: the south row band reaches the partitions")

for row in list(block.getRows()):
    box = row.getBBox()
    if lower[0].yMax() <= box.yMin() and box.yMax() <= upper[0].yMin():
        continue
    if box.yMax() <= band_top:
        site = row.getSite()
        origin_x, origin_y = row.getOrigin()
        spacing = row.getSpacing()
        for index, (low, high) in enumerate(pin_groups):
            start = origin_x + -(-(low - band_pad - origin_x) // spacing) * spacing
            sites = (high + band_pad - start) // spacing
            odb.dbRow.create(block, f"{row.getName()}_south{index}", site, start, origin_y, row.getOrient(),
                             "HORIZONTAL", sites, spacing)
    odb.dbRow.destroy(row)

for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= keepout.yMin() - row_height or box.yMin() >= keepout.yMax() + row_height:
        continue
    site = row.getSite()
    origin_x, origin_y = row.getOrigin()
    spacing = row.getSpacing()
    name, orient = row.getName(), row.getOrient()
    left_sites = (keepout.xMin() - 2 * spacing - origin_x) // spacing
    right_x = origin_x + -(-(keepout.xMax() + 2 * spacing - origin_x) // spacing) * spacing
    right_sites = (box.xMax() - right_x) // spacing
    odb.dbRow.destroy(row)
    if left_sites > 0:
        odb.dbRow.create(block, f"{name}_west", site, origin_x, origin_y, orient, "HORIZONTAL", left_sites, spacing)
    if right_sites > 0:
        odb.dbRow.create(block, f"{name}_east", site, right_x, origin_y, orient, "HORIZONTAL", right_sites, spacing)

for index, inst in sorted(parts.items()):
    box = inst.getBBox()
    print(f"{inst.getName():8s} {inst.getOrient():3s} ({microns(box.xMin()):8.3f}, {microns(box.yMin()):8.3f}) "
          f"({microns(box.xMax()):8.3f}, {microns(box.yMax()):8.3f})")
print(f"keep-out     ({microns(keepout.xMin()):8.3f}, {microns(keepout.yMin()):8.3f}) "
      f"({microns(keepout.xMax()):8.3f}, {microns(keepout.yMax()):8.3f})")

design.writeDb(f"{build}/2_2_blocks.odb")
