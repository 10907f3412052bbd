# bm25_unit spine regions for global placement, found by the RTL instance names
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

build = os.environ["UNIT_BUILD"]
density = float(os.environ["UNIT_REGION_DENSITY"])
shortest = float(os.environ["UNIT_REGION_MIN_LENGTH"])
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_3_pins.odb")
block = design.getBlock()
dbu = block.getDefUnits()
core = block.getCoreArea()

with open("flow/common/floorplan.toml", "rb") as file:
    figures = tomllib.load(file)
with open(f"{build}/floorplan.toml", "rb") as file:
    plan = tomllib.load(file)
columns = int(figures["partition_columns"])


def microns(value):
    return value / dbu


def top_instance(inst):
    """The RTL instance below bm25_unit that a cell belongs to."""
    return inst.getName().replace("\\", "").split("/")[0]


cells = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        cells.setdefault(top_instance(inst), []).append(inst)

parts = {int(re.fullmatch(r"u_part(\d+)", inst.getName()).group(1)): inst
         for inst in block.getInsts() if inst.getMaster().getName() == "bm25_part"}
spine_low = parts[0].getBBox().yMax()
spine_high = parts[columns].getBBox().yMin()
spine = spine_high - spine_low
keepout_low = int(round((plan["keepout_x"] - plan["keepout"] / 2) * dbu))
keepout_high = int(round((plan["keepout_x"] + plan["keepout"] / 2) * dbu))


def members(names):
    found = []
    for name in names:
        if name not in cells:
            sys.exit(f"regions: no cells of {name}")
        found += cells[name]
    return found


def length(insts):
    """Spine length that holds the cells at the region density."""
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    return max(int(area / density / spine), int(shortest * dbu))


def functional_span(column):
    """x range of the post_ and res_ pins of the column's lower partition."""
    pins = [iterm.getBBox() for iterm in parts[column].getITerms()
            if re.match(r"(post|res)_|part_ack", iterm.getMTerm().getName())]
    return min(box.xMin() for box in pins), max(box.xMax() for box in pins)


def make_region(name, insts, low, high):
    if high - low < shortest * dbu / 2:
        sys.exit(f"regions: {name} has no room ({microns(high - low):.2f} um)")
    region = odb.dbRegion.create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox.create(region, low, spine_low, high, spine_high)
    group = odb.dbGroup.create(region, name)
    for inst in insts:
        group.addInst(inst)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    print(f"{name:12s} x {microns(low):8.3f} to {microns(high):8.3f} um, {len(insts):5d} cells, "
          f"{100.0 * area / ((high - low) * spine):5.1f}% full")


# The router stands at the west end beside the stream pins, and the merge
# root at the east end beside m_axis with the top node and its queues.
router = members(["u_tally", "u_slice", "u_router"])
router_end = core.xMin() + length(router)
root = members(["u_root", "g_upper_node[6].u_node", "g_inner_queue[4].u_queue", "g_inner_queue[5].u_queue"])
root_start = core.xMax() - length(root)

# The sub-beat copies stand on either side of the keep-out, so the bus passes
# it once, to the east copy.
west_copy = members(["u_subbeat_west"])
east_copy = members(["u_subbeat_east"])
west_copy_start = keepout_low - length(west_copy)
east_copy_end = keepout_high + length(east_copy)

# Each column's spine register, returns, leaf queues and leaf node stand in
# the spine between its two partitions, over their functional pins.
groups = {}
for column in range(columns):
    groups[column] = [f"g_column[{column}].u_spine", f"g_column[{column}].u_return",
                      f"g_leaf_queue[{column}].u_queue", f"g_leaf_queue[{column + columns}].u_queue",
                      f"g_leaf[{column}].u_node"]
spans = [functional_span(column) for column in range(columns)]

# The nodes that merge columns 0 and 1 and columns 2 and 3 stand in the gaps
# after columns 1 and 2, with the queues of their inputs. The top node at
# the root reads their state directly, so they keep to the east half. The
# request and packet-sent registers, halfway along the spine, join the west one.
merges = {
    "merge_west": (["g_upper_node[4].u_node", "g_inner_queue[0].u_queue", "g_inner_queue[1].u_queue",
                    "u_request_spine", "u_sent_spine"],
                   spans[1][1], spans[2][0]),
    "merge_east": (["g_upper_node[5].u_node", "g_inner_queue[2].u_queue", "g_inner_queue[3].u_queue"],
                   spans[2][1], spans[3][0]),
}

make_region("router", router, core.xMin(), router_end)
make_region("subbeat_west", west_copy, west_copy_start, keepout_low)
make_region("subbeat_east", east_copy, keepout_high, east_copy_end)
taken = [(core.xMin(), router_end), (west_copy_start, east_copy_end), (root_start, core.xMax())]
for name, (instances, low, high) in merges.items():
    make_region(name, members(instances), low, high)
for column in range(columns):
    low, high = spans[column]
    for start, end in taken:
        if start < high and end > low:
            if start <= low:
                low = end
            else:
                high = start
    make_region(f"column{column}", members(groups[column]), low, high)
make_region("root", root, root_start, core.xMax())

design.writeDb(f"{build}/2_4_regions.odb")
