# Fail when a macro is unplaced, outside the core, overlaps another or is off the grid
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
core = block.getCoreArea()
core.thisown = False
grid = design.getTech().getDB().getTech().getManufacturingGrid()
site = block.getRows()[0].getSite()


def outline(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
faults = []
for inst in macros:
    name = inst.getName()
    x_min, y_min, x_max, y_max = outline(inst)
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if x_min < core.xMin() or y_min < core.yMin() or x_max > core.xMax() or y_max > core.yMax():
        faults.append(f"{name} lies outside the core")
    if x_min % grid or y_min % grid:
        faults.append(f"{name} is off the manufacturing grid")
    if (x_min - core.xMin()) % site.getWidth() or (y_min - core.yMin()) % site.getHeight():
        faults.append(f"{name} is off the site grid")
for index, inst in enumerate(macros):
    for other in macros[index + 1:]:
        a, b = outline(inst), outline(other)
        if min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
            faults.append(f"{inst.getName()} overlaps {other.getName()}")

for fault in faults:
    print(f"check_macros: {fault}")
print(f"check_macros: {len(macros)} macros, {len(faults)} faults")
sys.exit(1 if faults or not macros else 0)
