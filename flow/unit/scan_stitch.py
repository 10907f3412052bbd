# Stitch the unit's own scan flops into four chains by placement
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import scan
from openroad import Design, Tech

CHAINS = 4
MAX_LENGTH = 2000

build = os.environ["UNIT_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_1_gpl_raw.odb")
block = design.getBlock()
dbu = block.getDefUnits()

# One chain per vertical strip of equal flop count along the spine. Within
# a strip the flops of one clock gate are kept together, since the gated
# trees arrive up to a few hundred ps apart and every hop between them
# needs hold buffers on SI. The gate groups follow each other from the
# nearest, and each group is walked from flop to nearest flop.
def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else ""


def nearest_walk(insts, start):
    remaining = {inst.getName(): scan.centre(inst) for inst in insts}
    by_name = {inst.getName(): inst for inst in insts}
    order = []
    here = start
    while remaining:
        name = min(remaining, key=lambda key: (abs(remaining[key][0] - here[0]) + abs(remaining[key][1] - here[1]), key))
        here = remaining.pop(name)
        order.append(by_name[name])
    return order


def centroid(insts):
    points = [scan.centre(inst) for inst in insts]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


flops = scan.placed_scan_flops("scan_stitch", block)
by_x = sorted(flops, key=lambda inst: (scan.centre(inst)[0], inst.getName()))
chains = []
for index in range(CHAINS):
    strip = by_x[index * len(by_x) // CHAINS:(index + 1) * len(by_x) // CHAINS]
    groups = {}
    for inst in strip:
        groups.setdefault(clock_domain(inst), []).append(inst)
    pending = sorted(groups, key=lambda name: (-centroid(groups[name])[1], name))
    chain = []
    here = centroid(groups[pending[0]])
    while pending:
        name = min(pending, key=lambda key: (abs(centroid(groups[key])[0] - here[0])
                                             + abs(centroid(groups[key])[1] - here[1]), key))
        pending.remove(name)
        ordered = nearest_walk(groups[name], here)
        chain.extend(ordered)
        here = scan.centre(ordered[-1])
    chains.append(scan.end_off_synchronizer(chain))

scan.stitch("scan_stitch", block, chains, 0, "bm25_unit scan chains, from flow/unit/scan_stitch.py",
            f"{build}/scan_chains.rpt", MAX_LENGTH)

design.writeDb(f"{build}/3_1_gpl_stitched.odb")
