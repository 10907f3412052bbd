# Swap every plain flop of the unit's own logic for its scan twin
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import scan
from openroad import Design, Tech

build = os.environ["UNIT_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_4_regions.odb")
block = design.getBlock()

scan_en = block.findBTerm("scan_en").getNet()
swapped = scan.swap_flops("scan_swap", block, design.getTech().getDB(), scan_en)
with open(f"{build}/2_5_scan.rpt", "w") as report:
    report.write(f"bm25_unit scan swap, from flow/unit/scan_swap.py\n{swapped} flops swapped for SDFH\n")

design.writeDb(f"{build}/2_5_scan.odb")
