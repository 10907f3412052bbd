# Outline, utilization, cell mix and scan chains of a database
import pathlib
import sys

from openroad import Design, Tech

sys.path.insert(0, str(pathlib.Path("flow/common").resolve()))
from cell_mix import summary  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
core = block.getCoreArea()

# odb's Python binding has no destructor for Rect and reports each one as a
# leak on stdout at exit, so C++ keeps these two.
die.thisown = False
core.thisown = False

counts = {}
cell_area = macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    counts[master.getName()] = counts.get(master.getName(), 0) + 1
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif not inst.isPhysicalOnly():
        cell_area += area

core_area = core.dx() * core.dy()
print(f"{block.getName()} in {sys.argv[1]}, from flow/common/db_report.py")
print(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")
print(f"cell_area {cell_area / dbu / dbu:.1f} um2, macro_area {macro_area / dbu / dbu:.1f} um2")
print(f"utilization {100.0 * (cell_area + macro_area) / core_area:.1f}% "
      f"(cells alone {100.0 * cell_area / (core_area - macro_area):.1f}% of the free core)")
print("\n".join(summary(counts)))


def loads(net):
    """Scan flops (by their SI pin) and ports that a net reaches through buffers and inverters."""
    flops = []
    ports = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            flops.append(inst)
        elif name.startswith(("BUF", "INV", "HB")):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                more_flops, more_ports = loads(output.getNet())
                flops += more_flops
                ports += more_ports
    return flops, ports


# scan chains, traced from scan_in to scan_out
for index in range(64):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None:
        break
    net = scan_in.getNet()
    length = 0
    seen = set()
    end = "open"
    while net is not None:
        flops, ports = loads(net)
        if length and f"scan_out[{index}]" in ports:
            end = f"scan_out[{index}]"
        if len(flops) != 1 or flops[0].getName() in seen:
            break
        seen.add(flops[0].getName())
        length += 1
        net = flops[0].findITerm("QN").getNet()
    print(f"scan_chain {index} {length} flops, ends at {end}")
