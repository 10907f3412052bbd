# Scan flop swap and chain stitching on OpenDB, shared by both levels
import re
import sys

import odb

FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(SL|L|R)")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)")

# The first register of the sync_2ff wrapper is named meta. A chain must not
# end there, or scan_out would carry that flop's unresolved level.
SYNCHRONIZER_FIRST = re.compile(r"(^|\.)meta(\$|\[|$)")


def fail(tool, message):
    sys.exit(f"{tool}: {message}")


def swap_flops(tool, block, db, scan_en):
    """Rebuild every plain flop as its SDFH twin, SE on scan_en, SI open."""
    # odb's swapMaster refuses a master with more pins, so each flop is built
    # again under its own name and takes over the nets of D, CLK and QN.
    swapped = 0
    for inst in list(block.getInsts()):
        name = inst.getName()
        master_name = inst.getMaster().getName()
        match = FLOP.fullmatch(master_name)
        if not match:
            if OTHER_SEQUENTIAL.match(master_name):
                fail(tool, f"{name} is a {master_name}, which has no scan twin here")
            continue
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        group = inst.getGroup()
        odb.dbInst.destroy(inst)
        scan = odb.dbInst.create(block, master, name)
        if group is not None:
            group.addInst(scan)
        for pin in ("D", "CLK", "QN"):
            if nets.get(pin) is not None:
                scan.findITerm(pin).connect(nets[pin])
        scan.findITerm("SE").connect(scan_en)
        swapped += 1
    if swapped == 0:
        fail(tool, "no flop found")
    return swapped


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def placed_scan_flops(tool, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        fail(tool, "no scan flops")
    unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
    if unplaced:
        fail(tool, f"{len(unplaced)} scan flops are not placed, e.g. {unplaced[0]}")
    return flops


def serpentine(insts, band, downward):
    """Order by horizontal bands, alternating direction, top to bottom or back."""
    rows = {}
    for inst in insts:
        x, y = centre(inst)
        rows.setdefault(int(y // band), []).append((x, inst))
    order = []
    for turn, key in enumerate(sorted(rows, reverse=downward)):
        row = sorted(rows[key], key=lambda item: (item[0], item[1].getName()), reverse=bool(turn % 2))
        order.extend(inst for _, inst in row)
    return order


def end_off_synchronizer(chain):
    """Move the last flop that is no synchronizer first stage to the chain's end."""
    last = max(position for position, inst in enumerate(chain) if not SYNCHRONIZER_FIRST.search(inst.getName()))
    chain.append(chain.pop(last))
    return chain


def port_net(tool, block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(tool, f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return bterm, net


def output_net(block, inst):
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


def stitch(tool, block, chains, first_port, title, report_path, max_length):
    """Connect each chain from scan_in[first_port + i] to scan_out[first_port + i]."""
    dbu = block.getDefUnits()
    lines = [title]
    for index, chain in enumerate(chains):
        _, scan_in = port_net(tool, block, f"scan_in[{first_port + index}]")
        chain[0].findITerm("SI").connect(scan_in)
        for previous, flop in zip(chain, chain[1:]):
            flop.findITerm("SI").connect(output_net(block, previous))

        # The RTL ties scan_out low until the chains exist.
        scan_out, old = port_net(tool, block, f"scan_out[{first_port + index}]")
        scan_out.disconnect()
        scan_out.connect(output_net(block, chain[-1]))
        remove_dead_drivers(old)

        wire = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1]) for a, b in zip(chain, chain[1:]))
        lines.append(f"chain {first_port + index}  {len(chain):5d} flops  {wire / dbu / 1000:6.2f} mm  "
                     f"first {chain[0].getName()}  last {chain[-1].getName()}")

    lengths = [len(chain) for chain in chains]
    lines.append(f"lengths {min(lengths)} to {max(lengths)}, "
                 f"spread {100.0 * (max(lengths) - min(lengths)) / min(lengths):.1f}%")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if max(lengths) > max_length or max(lengths) > 1.1 * min(lengths):
        fail(tool, f"chain lengths {lengths} break the {max_length} flop or 10% rule")
