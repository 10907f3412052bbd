# Stitch the unit's own scan flops into four chains by placement
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import scan
from openroad import Design, Tech

CHAINS = 4
MAX_LENGTH = 2000
BAND = 4.32  # sixteen rows

build = os.environ["UNIT_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_1_gpl_raw.odb")
block = design.getBlock()
dbu = block.getDefUnits()

# One chain per vertical strip of equal flop count along the spine. Each
# chain runs down the west half of its strip and back up the east half.
flops = scan.placed_scan_flops("scan_stitch", block)
by_x = sorted(flops, key=lambda inst: (scan.centre(inst)[0], inst.getName()))
chains = []
for index in range(CHAINS):
    strip = by_x[index * len(by_x) // CHAINS:(index + 1) * len(by_x) // CHAINS]
    half = len(strip) // 2
    chain = (scan.serpentine(strip[:half], BAND * dbu, downward=True)
             + scan.serpentine(strip[half:], BAND * dbu, downward=False))
    chains.append(scan.end_off_synchronizer(chain))

scan.stitch("scan_stitch", block, chains, 0, "bm25_unit scan chains, from flow/unit/scan_stitch.py",
            f"{build}/scan_chains.rpt", MAX_LENGTH)

design.writeDb(f"{build}/3_1_gpl_stitched.odb")
