# Boxes of a database for its layout picture: die, cells by kind, macros, blockages
#
# usage: openroad -no_init -no_splash -python -exit scripts/layout_boxes.py DATABASE JSON
import json
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


boxes = {"dbu": block.getDefUnits(), "die": box(block.getDieArea()),
         "macro": [], "flop": [], "cell": [], "clock": [], "blockage": [], "pin": []}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        boxes["macro"].append(box(inst.getBBox()))
    elif inst.isPhysicalOnly():
        continue
    elif name.startswith(("SDF", "DFF")):
        boxes["flop"].append(box(inst.getBBox()))
    elif name.startswith(("ICG", "CLKBUF")) or inst.getName().startswith(("clkbuf", "clkload")):
        boxes["clock"].append(box(inst.getBBox()))
    else:
        boxes["cell"].append(box(inst.getBBox()))
for blockage in block.getBlockages():
    boxes["blockage"].append(box(blockage.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            boxes["pin"].append(box(shape))

with open(sys.argv[2], "w") as output:
    json.dump(boxes, output)
