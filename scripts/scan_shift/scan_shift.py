#!/usr/bin/env python3
# Gate-level scan shift through every chain of bm25_part or bm25_unit
import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = pathlib.Path(__file__).resolve().parent / "scan_shift_tb.sv"
STORAGE = pathlib.Path(__file__).resolve().parent / "kit_storage.sv"
SRAM_MODEL = [ROOT / "tb/bench_pkg.sv", ROOT / "tb/fakeram_256x64.sv"]

MAX_LENGTH = 2000
SPREAD = 0.10
WINDOW = 256
CYCLES = MAX_LENGTH + WINDOW

# scan pin map of bm25_unit
OWN_CHAINS = 4
PART_CHAINS = 4


class Failure(Exception):
    pass


def run(command, log, timeout, what):
    # Each tool runs in its own process group, so that a time-out also ends
    # the compilers and simulators that it started.
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise Failure(f"{what}: {command[0]} not found")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{what}: timed out after {timeout} s, see {log}")
    if status != 0:
        raise Failure(f"{what}: exit status {status}, see {log}")


# netlist from a database

WRITE_VERILOG = """\
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def netlist_of(path, out, threads, timeout):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} not found")
    if path.suffix == ".v":
        return path
    if path.suffix != ".odb":
        raise Failure(f"{path} is neither a Verilog netlist nor an OpenDB database")

    # Tap, fill and decap cells have no signal pins and are left out.
    netlist = out / f"{path.parent.name}_{path.stem}.v"
    script = out / f"{netlist.stem}.tcl"
    script.write_text(WRITE_VERILOG.format(database=path.resolve(), netlist=netlist))
    netlist.unlink(missing_ok=True)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
        out / f"{netlist.stem}.log", timeout, f"netlist of {path}")
    if not netlist.is_file():
        raise Failure(f"openroad wrote no netlist from {path}")
    return netlist


# structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.pins = {}


class Parser:
    def __init__(self, text, source):
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"{self.source}: expected {expected or 'more text'} but found {token}, "
                          f"near token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise Failure(f"{self.source}: expected a number but found {token}")
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise Failure(f"{self.source}: unexpected {token} outside a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            if self.peek() in ("wire", "reg"):
                self.take()
            bits = self.range()
            while True:
                name = self.name()
                if bits is not None:
                    module.ranges[name] = bits
                if keyword != "wire":
                    for key in expand(name, bits):
                        module.direction[key] = keyword
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise Failure(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
        else:
            cell = self.name()
            if self.peek() == "#":
                raise Failure(f"{self.source}: parameterised instance of {cell} in {module.name}")
            name = self.name()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.name()
                self.take("(")
                connections[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append(Instance(cell, name, connections))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        match = CONSTANT.fullmatch(token)
        if match:
            self.take()
            return constant_bits(match)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return expand(name, (msb, lsb))
        return expand(name, module.ranges.get(name))


def expand(name, bits):
    if bits is None:
        return [name]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(match):
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if per_digit:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


# kit cell models

PRIMITIVE_CALL = re.compile(r"\b(altos_\w+)\s*\(")
CELL = re.compile(r"module\s+(\w+)\s*(\([^)]*\))?\s*;.*?endmodule", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)
GATE = re.compile(r"^\s*(and|or|not|buf|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;", re.M)


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.direction = {}
        for kind, names in DECLARATION.findall(text):
            for pin in names.split(","):
                self.direction[pin.strip()] = kind
        inputs = [pin for pin, kind in self.direction.items() if kind == "input"]
        outputs = [pin for pin, kind in self.direction.items() if kind == "output"]
        gates = GATE.findall(text)
        storage = re.search(r"\baltos_(dff|latch)", text) is not None
        self.output = outputs[0] if len(outputs) == 1 else None
        if storage and "GCLK" in outputs:
            self.kind = "clock gate"
        elif storage and "SI" in inputs and "SE" in inputs:
            self.kind = "scan flop"
            self.output = "QN" if "QN" in outputs else "Q"
        elif storage:
            self.kind = "storage"
        elif len(inputs) == 1 and len(gates) == 1 and gates[0][0] in ("buf", "not") \
                and [pin.strip() for pin in gates[0][1].split(",")] == [self.output, inputs[0]]:
            self.kind = "buffer" if gates[0][0] == "buf" else "inverter"
        else:
            self.kind = "logic"


def kit_models(kit):
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    if len(sources) < 2 or not all(source.is_file() for source in sources):
        raise Failure(f"kit cell models missing under {kit}")
    models = {}
    for source in sources:
        for match in CELL.finditer(source.read_text()):
            models.setdefault(match.group(1), match.group(0))
    return models


def cell_library(names, kit, path):
    """Write the kit's RVT model of each cell used, renamed to its flavor."""
    models = kit_models(kit)
    stand_ins = set(re.findall(r"^module\s+(\w+)", STORAGE.read_text(), re.M))
    cells = {}
    texts = []
    for name in sorted(names):
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(R|L|SL)", name)
        if not match or f"{match.group(1)}R" not in models:
            raise Failure(f"no kit model for cell {name}")
        text = models[f"{match.group(1)}R"]
        text = re.sub(r"^module\s+\w+", f"module {name}", text)

        # Verilator evaluates the kit's UDP tables in zero time and outside the
        # nonblocking update, so a flop behind a clock buffer or gate would take
        # its neighbour's new value. The storage UDPs are replaced by the modules
        # of kit_storage.sv, which also build many times faster.
        primitives = PRIMITIVE_CALL.findall(text)
        missing = sorted(set(primitives) - stand_ins)
        if missing:
            raise Failure(f"{name} uses {', '.join(missing)}, which kit_storage.sv does not model")
        count = iter(range(len(primitives)))
        text = PRIMITIVE_CALL.sub(lambda call: f"{call.group(1)} u_storage{next(count)} (", text)
        cells[name] = Cell(name, text)
        texts.append(text)
    path.write_text("// Kit cell models for this run, RVT text renamed per flavor by "
                    "scripts/scan_shift/scan_shift.py\n`timescale 1ns/10ps\n\n" + "\n\n".join(texts) + "\n")
    return cells


# chain trace

class Chain:
    def __init__(self, port):
        self.port = port
        self.length = 0
        self.parity = 0
        self.end = None
        self.error = None
        self.flops = []
        self.blocks = []


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.traces = {}
        self.loads = {}
        self.alias = {}
        self.scan_outs = {}
        for module in modules.values():
            self.connect(module)

    def connect(self, module):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[find(left)] = find(right)

        loads = {}
        for instance in module.instances:
            direction = self.pin_directions(instance.cell)
            for pin, bits in instance.connections.items():
                keys = self.pin_bits(module, instance, pin, len(bits))
                for key, net in zip(keys, bits):
                    net = find(net)
                    instance.pins[key] = net
                    if direction.get(key) == "input":
                        loads.setdefault(net, []).append((instance, key))
        self.loads[module.name] = loads
        self.alias[module.name] = find
        self.scan_outs[module.name] = {find(port): port for port, direction in module.direction.items()
                                       if direction == "output" and port.startswith("scan_out[")}

    def pin_directions(self, cell):
        if cell in self.cells:
            return self.cells[cell].direction
        if cell in self.modules:
            return self.modules[cell].direction
        return {}

    def pin_bits(self, module, instance, pin, width):
        child = self.modules.get(instance.cell)
        bits = child.ranges.get(pin) if child else None
        if bits is None and width > 1:
            bits = (width - 1, 0)
        keys = expand(pin, bits)
        if len(keys) != width:
            raise Failure(f"{module.name}: {instance.name}.{pin} has {width} bits, {instance.cell} has {len(keys)}")
        return keys

    def kind(self, instance):
        if instance.cell in self.cells:
            return self.cells[instance.cell].kind
        if instance.cell in self.modules:
            return "block"
        return "macro"

    def endpoints(self, module, net, parity, visited):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        visited.add(net)
        for instance, pin in self.loads[module.name].get(net, []):
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                output = instance.pins.get(self.cells[instance.cell].output)
                if output is not None and output not in visited:
                    found += self.endpoints(module, output, parity ^ (kind == "inverter"), visited)
            elif kind == "scan flop" and pin == "SI":
                found.append((instance, pin, parity))
            elif kind == "block" and pin.startswith("scan_in["):
                found.append((instance, pin, parity))
        if net in self.scan_outs[module.name]:
            found.append((None, self.scan_outs[module.name][net], parity))
        return found

    def trace(self, module, port):
        chain = Chain(port)
        find = self.alias[module.name]
        net = find(port)
        seen = set()
        while True:
            ends = self.endpoints(module, net, chain.parity, set())
            if not ends:
                chain.error = f"ends open after {chain.length} flops, at net {net}"
                return chain
            if len(ends) > 1:
                names = ", ".join(f"{instance.name if instance else module.name}.{pin}" for instance, pin, _ in ends[:3])
                chain.error = f"forks after {chain.length} flops, to {names}"
                return chain
            instance, pin, chain.parity = ends[0]
            if instance is None:
                chain.end = port_index(pin)
                return chain
            if instance.name in seen:
                chain.error = f"loops back to {instance.name} after {chain.length} flops"
                return chain
            seen.add(instance.name)
            if self.kind(instance) == "scan flop":
                chain.length += 1
                chain.flops.append(instance.name)
                chain.parity ^= self.cells[instance.cell].output == "QN"
                net = instance.pins.get(self.cells[instance.cell].output)
            else:
                inner = self.chains(self.modules[instance.cell])[port_index(pin)]
                if inner.error or inner.end is None:
                    chain.error = f"breaks inside {instance.name}: {inner.error}"
                    return chain
                chain.length += inner.length
                chain.parity ^= inner.parity
                chain.blocks.append((instance.name, port_index(pin)))
                net = instance.pins.get(f"scan_out[{inner.end}]")
            if net is None:
                chain.error = f"ends at an open output of {instance.name} after {chain.length} flops"
                return chain

    def chains(self, module):
        if module.name not in self.traces:
            ports = sorted((key for key in module.direction if key.startswith("scan_in[")), key=port_index)
            self.traces[module.name] = [self.trace(module, port) for port in ports]
        return self.traces[module.name]


def port_index(key):
    return int(re.search(r"\[(\d+)\]$", key).group(1))


# simulation

def wrapper(top, path):
    for port in ("clk", "scan_en", "mbist_mode", "scan_in", "scan_out"):
        if port not in top.ports:
            raise Failure(f"{top.name} has no port {port}")
    width = len(expand("scan_in", top.ranges.get("scan_in")))
    lines = ["// Generated by scripts/scan_shift/scan_shift.py, other inputs of the top held low",
             f"module scan_shift_dut (input clk, input scan_en, input mbist_mode, "
             f"input [{width - 1}:0] scan_in, output [{width - 1}:0] scan_out);",
             f"  {top.name} top ("]
    connections = []
    for port in top.ports:
        if port in ("clk", "scan_en", "mbist_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif top.direction.get(expand(port, top.ranges.get(port))[0]) == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    path.write_text("\n".join(lines))
    return width


def build(sources, chains, blocks, out, threads, timeout):
    model = out / "obj" / "scan_shift_sim"

    # Verilated as one model, the unit takes twice as long as with the
    # partition built once as its own hierarchical block.
    if blocks:
        config = out / "hierarchy.vlt"
        config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in blocks))
        sources = ["--hierarchical", config] + sources
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", f"-GCHAINS={chains}",
               f"-GCYCLES={CYCLES}", "--x-initial", "unique", "--threads", "1", "-j", str(threads),
               "-Mdir", str(out / "obj"), "-o", model.name]
    model.unlink(missing_ok=True)
    run(command + [str(source) for source in sources], out / "verilator.log", timeout, "verilator build")
    if not model.is_file():
        raise Failure("verilator built no model")
    return model


def simulate(model, chains, out, timeout):
    # Flops start from random values so that nothing before the pattern can match it.
    log = out / "shift.log"
    log.unlink(missing_ok=True)
    run([str(model), f"+log={log}", "+verilator+rand+reset+2", "+verilator+seed+7"],
        out / "simulation.log", timeout, "simulation")
    return read_shift(log, chains)


def read_shift(log, chains):
    if not log.is_file():
        raise Failure(f"simulation wrote no {log}")
    lines = log.read_text().splitlines()
    if len(lines) != CYCLES + 1 or lines[-1] != f"end {CYCLES}":
        raise Failure(f"{log} holds {len(lines)} lines, not {CYCLES} cycles and an end line")
    driven = [0] * chains
    seen = [0] * chains
    pattern = re.compile(rf"(\d+) ([01]{{{chains}}}) ([01]{{{chains}}})")
    for cycle, line in enumerate(lines[:-1]):
        match = pattern.fullmatch(line)
        if not match or int(match.group(1)) != cycle:
            raise Failure(f"{log}: cannot read line {cycle + 1}: {line[:80]}")
        for chain in range(chains):
            driven[chain] |= int(match.group(2)[chains - 1 - chain]) << cycle
            seen[chain] |= int(match.group(3)[chains - 1 - chain]) << cycle
    return driven, seen


def shift_length(driven, seen):
    """Smallest delay at which scan_out repeats scan_in, and whether it is inverted."""
    for delay in range(1, CYCLES - WINDOW + 1):
        mask = (1 << (CYCLES - delay)) - 1
        difference = ((seen >> delay) ^ driven) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None, None


# command line

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("part", help="bm25_part netlist (.v) or database (.odb)")
    parser.add_argument("unit", nargs="?", help="bm25_unit netlist or database, which instantiates bm25_part")
    parser.add_argument("--out", default=str(ROOT / "build/scansim"), help="run folder")
    parser.add_argument("--threads", type=int, default=4, help="at most 4")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()
    threads = max(1, min(arguments.threads, 4))

    # The partition is checked on its own ports first, then inside the unit.
    levels = [("bm25_part", [arguments.part])]
    if arguments.unit:
        levels.append(("bm25_unit", [arguments.part, arguments.unit]))
    netlists = {}
    passed = True
    for top_name, paths in levels:
        out = pathlib.Path(arguments.out) / top_name
        out.mkdir(parents=True, exist_ok=True)
        started = time.monotonic()
        try:
            for path in paths:
                if path not in netlists:
                    netlists[path] = netlist_of(path, out, threads, arguments.timeout)
            result = check(top_name, [netlists[path] for path in paths], out, threads, arguments.timeout)
        except Failure as failure:
            print(f"scan_shift: {failure}")
            result = False
        print(f"{top_name} scan shift {'passed' if result else 'failed'} in {time.monotonic() - started:.0f} s\n")
        passed &= result
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


def check(top_name, netlists, out, threads, timeout):
    started = time.monotonic()
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    for path in [BENCH, STORAGE] + SRAM_MODEL:
        if not path.is_file():
            raise Failure(f"{path} not found")

    # netlists
    modules = {}
    for netlist in netlists:
        for name, module in Parser(netlist.read_text(), netlist).modules().items():
            if name in modules:
                raise Failure(f"module {name} is defined twice")
            modules[name] = module
    if top_name not in modules:
        raise Failure(f"no module {top_name} in {', '.join(str(netlist) for netlist in netlists)}")
    if "bm25_part" not in modules:
        raise Failure(f"no module bm25_part in {netlists[0]}")
    top = modules[top_name]
    parsed = time.monotonic()

    # cell models and chain trace
    used = {instance.cell for module in modules.values() for instance in module.instances}
    macros = {"fakeram_256x64"}
    unknown = used - macros - set(modules) - {name for name in used if "_ASAP7_75t_" in name}
    if unknown:
        raise Failure(f"no model for {', '.join(sorted(unknown))}")
    cells = cell_library({name for name in used if "_ASAP7_75t_" in name}, kit, out / "cells.v")
    design = Design(modules, cells)
    chains = design.chains(top)
    blocks = [instance for instance in top.instances if design.kind(instance) == "block"]

    # simulation
    width = wrapper(top, out / "scan_shift_dut.v")
    if width != len(chains):
        raise Failure(f"{top.name} has {width} scan_in bits but {len(chains)} were traced")
    sources = SRAM_MODEL + [STORAGE, out / "cells.v"] + netlists + [out / "scan_shift_dut.v", BENCH]
    traced = time.monotonic()
    model = build(sources, width, sorted({instance.cell for instance in blocks}), out, threads, timeout)
    built = time.monotonic()
    driven, seen = simulate(model, width, out, timeout)
    simulated = time.monotonic()

    # per chain
    rows = []
    for index, chain in enumerate(chains):
        if not blocks or index < OWN_CHAINS:
            name, level, route = f"{top.name} chain {index}", top.name, []
        else:
            part, link = divmod(index - OWN_CHAINS, PART_CHAINS)
            name, level, route = f"u_part{part} chain {link}", "bm25_part", [(f"u_part{part}", link)]
        delay, inverted = shift_length(driven[index], seen[index])
        notes = []
        if chain.error:
            notes.append(f"netlist: chain {chain.error}")
        elif chain.end != index:
            notes.append(f"netlist: chain ends at scan_out[{chain.end}]")
        elif chain.blocks != route or (route and chain.flops):
            path = ", ".join(f"{block} chain {link}" for block, link in chain.blocks) or "no partition"
            notes.append(f"netlist: chain runs through {path}"
                         + (f" and {len(chain.flops)} flops of {top.name}" if route and chain.flops else ""))
        if delay is None:
            notes.append(f"shift: pattern not seen on scan_out[{index}] within {MAX_LENGTH} cycles")
        elif not chain.error and (delay != chain.length or inverted != chain.parity):
            notes.append(f"shift: {delay} cycles{' inverted' if inverted else ''}, netlist: {chain.length} flops"
                         f"{' inverted' if chain.parity else ''}")
        length = chain.length if not chain.error else delay
        if length is not None and length > MAX_LENGTH:
            notes.append(f"more than {MAX_LENGTH} flops")
        rows.append({"name": name, "port": chain.port, "level": level, "length": length, "notes": notes})

    # balance at each level
    levels = {}
    for row in rows:
        if row["length"] is not None:
            levels.setdefault(row["level"], []).append(row["length"])
    for row in rows:
        lengths = levels.get(row["level"], [])
        if row["length"] is not None and (max(lengths) > (1 + SPREAD) * row["length"]
                                          or row["length"] > (1 + SPREAD) * min(lengths)):
            row["notes"].append(f"more than {SPREAD:.0%} from another {row['level']} chain "
                                f"({min(lengths)} to {max(lengths)})")

    print(f"scan shift of {top.name}, {CYCLES} cycles at 100 MHz, scan_en 1, mbist_mode 0")
    for netlist in netlists:
        print(f"netlist {netlist}")
    print(f"{'chain':<20} {'port':<13} {'length':>6}  result")
    passed = True
    for row in rows:
        length = "-" if row["length"] is None else str(row["length"])
        result = "FAIL" if row["notes"] else "PASS"
        passed &= not row["notes"]
        print(f"{row['name']:<20} {row['port']:<13} {length:>6}  {result}  {'; '.join(row['notes'])}".rstrip())

    for level, lengths in levels.items():
        spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        print(f"{level} chains: {len(lengths)} of {sum(row['level'] == level for row in rows)} measured, "
              f"{min(lengths)} to {max(lengths)} flops, spread {spread:.1%}")

    # every flop on a chain
    for module in [top] + sorted({modules[instance.cell] for instance in blocks}, key=lambda module: module.name):
        flops = [instance.name for instance in module.instances if design.kind(instance) == "scan flop"]
        others = [instance for instance in module.instances if design.kind(instance) == "storage"]
        linked = {flop for chain in design.chains(module) if chain.end is not None for flop in chain.flops}
        loose = [flop for flop in flops if flop not in linked]
        print(f"{module.name}: {len(flops)} scan flops of its own, {len(flops) - len(loose)} on complete chains, "
              f"{len(others)} storage cells without scan")
        if loose:
            passed = False
            print(f"{module.name}: {len(loose)} scan flops on no complete chain, e.g. {loose[0]}")
        if others:
            passed = False
            print(f"{module.name}: storage cells without scan, e.g. {others[0].name} ({others[0].cell})")
    reached = {(block, link) for chain in chains for block, link in chain.blocks}
    for instance in blocks:
        for link in range(len(design.chains(modules[instance.cell]))):
            if (instance.name, link) not in reached:
                passed = False
                print(f"{instance.name} chain {link} is on no chain of {top.name}")

    print(f"run time: parse {parsed - started:.0f} s, trace {traced - parsed:.0f} s, "
          f"build {built - traced:.0f} s, simulation {simulated - built:.0f} s")
    return passed


if __name__ == "__main__":
    sys.exit(main())
