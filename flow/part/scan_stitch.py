# Stitch the scan flops of bm25_part into four chains by placement
import os
import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 4
MAX_LENGTH = 2000
BAND = 2.16  # eight rows

build = os.environ["PART_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_1_gpl_raw.odb")
block = design.getBlock()
dbu = block.getDefUnits()

# The first register of the sync_2ff wrapper is named meta. A chain must not
# end there, or scan_out would carry that flop's unresolved level.
synchronizer_first = re.compile(r"(^|\.)meta(\$|\[|$)")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    sys.exit("scan_stitch: no scan flops")
unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
if unplaced:
    sys.exit(f"scan_stitch: {len(unplaced)} scan flops are not placed, e.g. {unplaced[0]}")


def serpentine(insts, downward):
    """Order by bands of BAND um, alternating direction, top to bottom or back."""
    band = BAND * dbu
    rows = {}
    for inst in insts:
        x, y = centre(inst)
        rows.setdefault(int(y // band), []).append((x, inst))
    order = []
    for turn, key in enumerate(sorted(rows, reverse=downward)):
        row = sorted(rows[key], key=lambda item: item[0], reverse=bool(turn % 2))
        order.extend(inst for _, inst in row)
    return order


# One chain per vertical strip of equal flop count. Each chain runs down the
# west half of its strip and back up the east half, so both of its ends lie
# near the north edge with the scan pins.
by_x = sorted(flops, key=lambda inst: (centre(inst)[0], inst.getName()))
chains = []
for index in range(CHAINS):
    strip = by_x[index * len(by_x) // CHAINS:(index + 1) * len(by_x) // CHAINS]
    half = len(strip) // 2
    chain = serpentine(strip[:half], downward=True) + serpentine(strip[half:], downward=False)
    last = max(position for position, inst in enumerate(chain) if not synchronizer_first.search(inst.getName()))
    chain.append(chain.pop(last))
    chains.append(chain)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return bterm, net


def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan_qn")
        iterm.connect(net)
    return net


def remove_dead_drivers(net):
    """Remove a net left without loads, and tie cells or buffers that fed only it."""
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if not (name.startswith("TIE") or name.startswith("BUF")):
                continue
            for other in inst.getITerms():
                if other.isInputSignal() and other.getNet() is not None:
                    pending.append(other.getNet())
            odb.dbInst.destroy(inst)
        if not net.getITerms():
            odb.dbNet.destroy(net)


lines = ["bm25_part scan chains, from flow/part/scan_stitch.py"]
for index, chain in enumerate(chains):
    _, scan_in = port_net(f"scan_in[{index}]")
    chain[0].findITerm("SI").connect(scan_in)
    for previous, flop in zip(chain, chain[1:]):
        flop.findITerm("SI").connect(output_net(previous))

    # The RTL ties scan_out low until the chains exist.
    scan_out, old = port_net(f"scan_out[{index}]")
    scan_out.disconnect()
    scan_out.connect(output_net(chain[-1]))
    remove_dead_drivers(old)

    wire = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1]) for a, b in zip(chain, chain[1:]))
    lines.append(f"chain {index}  {len(chain):5d} flops  {wire / dbu / 1000:6.2f} mm  "
                 f"first {chain[0].getName()}  last {chain[-1].getName()}")

lengths = [len(chain) for chain in chains]
lines.append(f"lengths {min(lengths)} to {max(lengths)}, spread {100.0 * (max(lengths) - min(lengths)) / min(lengths):.1f}%")
with open(f"{build}/scan_chains.rpt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

if max(lengths) > MAX_LENGTH or max(lengths) > 1.1 * min(lengths):
    sys.exit(f"scan_stitch: chain lengths {lengths} break the 2,000 flop or 10% rule")

design.writeDb(f"{build}/3_1_gpl_stitched.odb")
