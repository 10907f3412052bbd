# Floorplan and scan targets of a placed database and the flow's settings
#
# usage: openroad -no_init -no_splash -python -exit scripts/check_floorplan.py LEVEL DATABASE [--inject FAULT]
# LEVEL is bm25_part or bm25_unit. --inject damages the loaded database in
# memory first, so that the check can be seen to fail on a bad input.
import pathlib
import re
import sys
import tomllib

from openroad import Design, Tech

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIGURES = tomllib.loads((ROOT / "flow/common/floorplan.toml").read_text())

UTILIZATION_MAX = 53.0
CHAIN_SPREAD_MAX = 0.10
CHAIN_LENGTH_MAX = 2000
CHANNEL_MAX_UM = 12.0
ASPECT_TARGET = 2.2
ASPECT_TOLERANCE = 0.15
SLVT_SHARE_MAX = 0.32
TOP_LAYER = {"bm25_part": "M6", "bm25_unit": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

misses = []
notes = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def passed(text):
    print(f"ok    {text}")


def um(value):
    return value / dbu


def layer_index(name):
    return LAYER_ORDER.index(name)


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def edge_of(box, die):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def flow_setting(makefile, name):
    text = (ROOT / makefile).read_text()
    found = re.search(rf"^export {name} := (\S+)", text, re.M)
    if found is None:
        miss(f"flow setting {name} not found in {makefile}")
        return None
    return found.group(1)


def keepout_columns(part_width):
    """The keep-out's x range relative to the west edge of column 1's partitions."""
    channel = FIGURES["partition_channel"]
    margin = FIGURES["top_margin"]
    top_width = 4 * part_width + 3 * channel + 2 * margin
    centre = top_width * FIGURES["keepout_x_fraction"]
    half = FIGURES["keepout_size"] / 2 + FIGURES["keepout_halo"]
    column_west = margin + part_width + channel
    return centre - half - column_west, centre + half - column_west


def is_fill(inst):
    """Fillers and decaps, which the flow places after routing's repair."""
    return inst.isPhysicalOnly() or inst.getMaster().getName().startswith(("FILLER", "DECAP"))


# utilization
def check_utilization():
    core = block.getCoreArea()
    cell_area = macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not is_fill(inst) or master.getType() == "CORE_WELLTAP":
            cell_area += area
    share = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
    # The outline is sized so that the routed design lands at 53%, so the
    # final database must round to it. Before routing it may only be lower.
    if pathlib.Path(database).name.startswith("6_final"):
        if abs(share - UTILIZATION_MAX) >= 0.5:
            miss(f"utilization {share:.1f}% routed, not {UTILIZATION_MAX:.0f}%")
        else:
            passed(f"utilization {share:.1f}% routed ({UTILIZATION_MAX:.0f}%)")
    elif share > UTILIZATION_MAX:
        miss(f"utilization {share:.1f}% over {UTILIZATION_MAX}%")
    else:
        passed(f"utilization {share:.1f}% (at most {UTILIZATION_MAX}%)")


# Vt mix
def check_slvt():
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(inst):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = slvt / max(cells, 1)
    if share > SLVT_SHARE_MAX:
        miss(f"SLVT share {100 * share:.1f}% over {100 * SLVT_SHARE_MAX:.0f}%")
    else:
        passed(f"SLVT share {100 * share:.1f}% of {cells} cells")


# pins by edge
def check_pins(side_of):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        want = side_of(bterm.getName())
        boxes = list(pin_boxes(bterm))
        if not boxes:
            wrong.append(f"{bterm.getName()} unplaced")
            continue
        for box in boxes:
            got = edge_of(box, die)
            if got != want:
                wrong.append(f"{bterm.getName()} on {got}, wants {want}")
    if wrong:
        miss(f"{len(wrong)} pins off their edge, first {wrong[:3]}")
    else:
        passed("every signal pin on its edge")


def check_pin_keepout():
    die = block.getDieArea()
    low, high = keepout_columns(um(die.dx()))
    inside = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            if um(box.xMax() - die.xMin()) > low and um(box.xMin() - die.xMin()) < high:
                inside.append(bterm.getName())
    if inside:
        miss(f"{len(inside)} pins under the keep-out span {low:.1f} to {high:.1f} um, first {inside[:3]}")
    else:
        passed(f"no pin under the keep-out span {low:.1f} to {high:.1f} um")


# macro placement of the partition
def check_part_macros():
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 10:
        miss(f"{len(macros)} macros, wants 10")
        return
    banks = sorted((m for m in macros if "u_bank" in m.getName() or "bank" in m.getName().split(".")[0]),
                   key=lambda m: m.getBBox().xMin())
    weights = [m for m in macros if m not in banks]
    if len(banks) != 8 or len(weights) != 2:
        miss(f"{len(banks)} bank and {len(weights)} weight macros found by name, wants 8 and 2")
        return
    low_row = min(m.getBBox().yMin() for m in banks)
    if um(low_row - core.yMin()) > 2.0:
        miss(f"bank row {um(low_row - core.yMin()):.1f} um above the core's south edge")
    else:
        passed("bank row on the south edge")
    faults = []
    for left, right in zip(banks[0::2], banks[1::2]):
        if left.getOrient() != "MY" or right.getOrient() != "R0":
            faults.append(f"{left.getName()} {left.getOrient()}, {right.getName()} {right.getOrient()}")
        channel = um(right.getBBox().xMin() - left.getBBox().xMax())
        if not 4.0 <= channel <= 10.0:
            faults.append(f"pin channel {channel:.2f} um between {left.getName()} and {right.getName()}")
    weights.sort(key=lambda m: m.getBBox().xMin())
    if weights[0].getOrient() != "MY" or weights[1].getOrient() != "R0":
        faults.append("weight pair not MY and R0")
    if min(m.getBBox().yMin() for m in weights) < max(m.getBBox().yMax() for m in banks):
        faults.append("weight pair not above the bank row")
    if faults:
        miss(f"macro pairs: {faults[:3]}")
    else:
        passed("banks in four facing pairs, weight pair above them")


# placement of the partitions in the unit
def check_unit_blocks():
    die = block.getDieArea()
    parts = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "bm25_part"}
    if len(parts) != 8:
        miss(f"{len(parts)} partitions, wants 8")
        return
    aspect = die.dx() / die.dy()
    if abs(aspect - ASPECT_TARGET) > ASPECT_TOLERANCE:
        miss(f"outline ratio {aspect:.2f}, wants about {ASPECT_TARGET}")
    else:
        passed(f"outline {um(die.dx()):.1f} x {um(die.dy()):.1f} um, ratio {aspect:.2f}")
    faults = []
    for index in range(8):
        inst = parts.get(f"u_part{index}")
        if inst is None:
            faults.append(f"u_part{index} missing")
            continue
        want = "R0" if index < 4 else "MX"
        if inst.getOrient() != want:
            faults.append(f"u_part{index} {inst.getOrient()}, wants {want}")
    for row in (range(0, 4), range(4, 8)):
        boxes = sorted((parts[f"u_part{i}"].getBBox() for i in row), key=lambda b: b.xMin())
        for west, east in zip(boxes, boxes[1:]):
            channel = um(east.xMin() - west.xMax())
            if channel > CHANNEL_MAX_UM or channel < 0:
                faults.append(f"channel {channel:.1f} um")
    if faults:
        miss(f"partition placement: {faults[:3]}")
    else:
        passed("two rows of four, upper row MX, channels at most 12 um")


def check_keepout():
    die = block.getDieArea()
    size = FIGURES["keepout_size"] + 2 * FIGURES["keepout_halo"]
    centre_x = um(die.xMin()) + um(die.dx()) * FIGURES["keepout_x_fraction"]
    placement = [b for b in block.getBlockages() if not b.isSoft()]
    found = False
    for blockage in placement:
        box = blockage.getBBox()
        if abs(um(box.getDX()) - size) < 0.5 and abs(um(box.xMin() + box.xMax()) / 2 - centre_x) < 1.0:
            found = True
    if not found:
        miss(f"no {size:.0f} x {size:.0f} um placement blockage centred at x = {centre_x:.1f} um")
        return
    layers = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if abs(um(box.getDX()) - size) < 0.5 and abs(um(box.xMin() + box.xMax()) / 2 - centre_x) < 1.0:
            layers.add(box.getTechLayer().getName())
    wanted = {f"M{n}" for n in range(1, 8)}
    if not wanted <= layers:
        miss(f"keep-out blocks {sorted(layers)}, wants M1 to M7")
    else:
        passed(f"keep-out {size:.0f} um square at x = {centre_x:.1f} um, blocking placement and M1 to M7")


# routing layers of the flow and the grid
def check_layers(level):
    top = TOP_LAYER[level]
    if level == "bm25_part":
        setting = flow_setting("flow/part.mk", "PART_SIGNAL_LAYERS")
    else:
        setting = flow_setting("flow/unit.mk", "UNIT_SIGNAL_LAYERS")
    if setting is None:
        return
    highest = setting.split("-")[-1]
    if layer_index(highest) > layer_index(top):
        miss(f"flow routes signals up to {highest}, limit {top}")
    else:
        passed(f"flow routes signals up to {highest} (limit {top})")
    supply_top = top if level == "bm25_part" else "M9"
    above = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_index(layer.getName()) > layer_index(supply_top):
                    above.add(layer.getName())
    if above:
        miss(f"grid uses {sorted(above)}, above {supply_top}")
    else:
        passed(f"grid at or below {supply_top}")


# scan chains
def next_flop(net, seen):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            return inst
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if iterm.isInputSignal() and name.startswith(("BUF", "INV", "HB")) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                found = next_flop(output.getNet(), seen)
                if found is not None:
                    return found
    return None


def reaches_port(net, port, seen):
    for bterm in net.getBTerms():
        if bterm.getName() == port:
            return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV", "HB")) \
                and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None and reaches_port(output.getNet(), port, seen):
                return True
    return False


def check_chains(count):
    lengths = []
    faults = []
    for index in range(count):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            faults.append(f"scan_in[{index}] missing")
            lengths.append(0)
            continue
        flop = next_flop(bterm.getNet(), set())
        length = 0
        last = None
        while flop is not None and length <= 5 * CHAIN_LENGTH_MAX:
            length += 1
            last = flop
            output = flop.findITerm("QN")
            if output is None or output.getNet() is None:
                break
            flop = next_flop(output.getNet(), set())
        lengths.append(length)
        if last is None:
            faults.append(f"chain {index} empty")
            continue
        output = last.findITerm("QN").getNet()
        if output is None or not reaches_port(output, f"scan_out[{index}]", set()):
            faults.append(f"chain {index} does not end on scan_out[{index}]")
        if re.search(r"sync[^.]*\.meta", last.getName()):
            faults.append(f"chain {index} ends on a synchronizer's first stage")
    flops = sum(1 for inst in block.getInsts()
                if inst.getMaster().getName().startswith(("DFF", "SDF")))
    if sum(lengths) != flops:
        faults.append(f"chains hold {sum(lengths)} of {flops} flops")
    if min(lengths) == 0 or (max(lengths) - min(lengths)) / max(lengths) > CHAIN_SPREAD_MAX:
        faults.append(f"chain lengths {lengths} differ by more than 10%")
    if max(lengths) > CHAIN_LENGTH_MAX:
        faults.append(f"chain of {max(lengths)} flops, limit {CHAIN_LENGTH_MAX}")
    if faults:
        miss(f"scan: {faults[:3]}")
    else:
        passed(f"scan chains {lengths}, every flop on a chain")


# faults for a run that must fail
def inject(fault):
    if fault == "pin_side":
        bterm = next(b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND"))
        for bpin in bterm.getBPins():
            box = bpin.getBoxes()[0]
            layer = box.getTechLayer()
            die = block.getDieArea()
            odb.dbBox_destroy(box)
            # The unit has pins on the south edge and none on the north, the
            # partition only on the north.
            if level == "bm25_unit":
                odb.dbBox_create(bpin, layer, die.xMin() + 10 * dbu, die.yMax() - box.getDY(),
                                 die.xMin() + 10 * dbu + box.getDX(), die.yMax())
            else:
                odb.dbBox_create(bpin, layer, die.xMin() + 10 * dbu, die.yMin(),
                                 die.xMin() + 10 * dbu + box.getDX(), die.yMin() + box.getDY())
    elif fault == "macro_orient":
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R180")
    elif fault == "chain":
        flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
        flop.findITerm("SI").disconnect()
    else:
        raise SystemExit(f"unknown fault {fault}")
    print(f"injected fault: {fault}")


import odb  # noqa: E402

arguments = sys.argv[1:]
if len(arguments) not in (2, 4) or arguments[0] not in TOP_LAYER:
    raise SystemExit(__doc__ if __doc__ else "usage: check_floorplan.py LEVEL DATABASE [--inject FAULT]")
level, database = arguments[0], arguments[1]
if not pathlib.Path(database).is_file():
    raise SystemExit(f"FAIL: {database} not found")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDefUnits()

if len(arguments) == 4 and arguments[2] == "--inject":
    inject(arguments[3])

if level == "bm25_part":
    check_utilization()
check_slvt()
check_layers(level)
if level == "bm25_part":
    check_pins(lambda name: "north")
    check_pin_keepout()
    check_part_macros()
    check_chains(4)
else:
    def unit_side(name):
        if name.startswith(("s_axis_", "rst_n")):
            return "west"
        if name.startswith("m_axis_"):
            return "east"
        return "south"
    check_pins(unit_side)
    check_unit_blocks()
    check_keepout()
    check_chains(4)

if misses:
    print(f"FLOORPLAN CHECK FAIL: {len(misses)} misses")
    sys.exit(1)
print("FLOORPLAN CHECK PASS")
