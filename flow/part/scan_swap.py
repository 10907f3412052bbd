# Swap every plain flop of bm25_part for its scan twin, SE on scan_en
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["PART_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_3_pins.odb")
block = design.getBlock()
db = design.getTech().getDB()

scan_en = block.findBTerm("scan_en").getNet()
flop = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(SL|L|R)")
others = re.compile(r"^(DFF|DHL|DLL|SDF)")

# odb's swapMaster refuses a master with more pins, so each flop is built
# again under its own name and takes over the nets of D, CLK and QN. SI
# stays open until the chains are stitched after global placement.
swapped = 0
for inst in list(block.getInsts()):
    name = inst.getName()
    match = flop.fullmatch(inst.getMaster().getName())
    if not match:
        if others.match(inst.getMaster().getName()):
            sys.exit(f"scan_swap: {name} is a {inst.getMaster().getName()}, which has no scan twin here")
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, master, name)
    for pin in ("D", "CLK", "QN"):
        if nets.get(pin) is not None:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_en)
    swapped += 1

if swapped == 0:
    sys.exit("scan_swap: no flop found")
with open(f"{build}/2_4_scan.rpt", "w") as report:
    report.write(f"bm25_part scan swap, from flow/part/scan_swap.py\n{swapped} flops swapped for SDFH\n")

design.writeDb(f"{build}/2_4_scan.odb")
