#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBRARY_FLAVORS = ("LVT", "RVT", "SLVT")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class TraceError(Exception):
    pass


# NETLIST PARSER
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SyntaxError(f"unexpected text near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)
    if position != len(text):
        raise SyntaxError(f"unexpected text near {text[position:position + 40]!r}")


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict  # pin name -> list of net bits, most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)  # (direction, name, (msb, lsb) or None)
    ranges: dict = field(default_factory=dict)  # declared name -> (msb, lsb) or None
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (target bit, source bit)

    def port_bits(self, name):
        declared = self.ranges.get(name)
        if declared is None:
            return [name]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def take(self, expected=None):
        kind, value = self.stream[self.index]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.stream[self.index]
        self.index += 1
        if kind == "escaped":
            return value
        if kind != "name":
            raise SyntaxError(f"expected a name, found {value!r}")
        return value

    def integer(self):
        return int(self.take())

    def modules(self):
        found = []
        while self.index < len(self.stream):
            word = self.take()
            if word == "module":
                found.append(self.module())
            else:
                raise SyntaxError(f"unexpected {word!r} outside a module")
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        declared = None
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            declared = (msb, lsb)
        while True:
            name = self.identifier()
            if name not in module.ranges or declared is not None:
                module.ranges[name] = declared
            if kind in ("input", "output", "inout"):
                module.ports.append((kind, name, declared))
            if self.take() == ";":
                return

    def expression(self, module):
        """Net bits of one expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.stream[self.index]
        if kind == "number":
            self.index += 1
            if "'" not in value:
                raise SyntaxError(f"unsized constant {value}")
            width, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            number = int(digits.lstrip("sS")[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = self.identifier()
        if self.peek() != "[":
            return module.port_bits(name)
        self.take("[")
        msb = self.integer()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.integer()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def assign(self, module):
        self.take("assign")
        targets = self.expression(module)
        self.take("=")
        sources = self.expression(module)
        self.take(";")
        if len(targets) != len(sources):
            raise SyntaxError(f"assign of {len(sources)} bits to {len(targets)}")
        module.assigns.extend(zip(targets, sources))

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            raise SyntaxError(f"parameter override on {cell}")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


# CELL MODELS
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+?)\s*[;,)]")


def model_ports(path):
    """Port directions and ranges of the modules in a model file."""
    ports = {}
    for match in MODEL_MODULE.finditer(Path(path).read_text()):
        found = {}
        for port in MODEL_PORT.finditer(match.group(2)):
            declared = (int(port.group(2)), int(port.group(3))) if port.group(2) else None
            for name in port.group(4).split(","):
                found[name.strip()] = (port.group(1), declared)
        ports[match.group(1)] = found
    return ports


def build_cell_models(liberty_dir, corner, target):
    """Functional Verilog of the standard cells from the platform's Liberty files."""
    stamp = target.with_suffix(".sources")
    sources = []
    for group in LIBRARY_GROUPS:
        for flavor in LIBRARY_FLAVORS:
            matches = sorted(liberty_dir.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
            if len(matches) != 1:
                raise SystemExit(f"FAIL: no single {group} {flavor} {corner} Liberty file in {liberty_dir}")
            sources.append(matches[0])
    listing = "\n".join(str(source) for source in sources)
    if target.exists() and stamp.exists() and stamp.read_text() == listing:
        return
    # Runs in parallel share the models, so each works in its own folder and renames the result.
    unpacked = target.parent / f"liberty_{os.getpid()}"
    unpacked.mkdir(parents=True, exist_ok=True)
    plain = []
    for source in sources:
        destination = unpacked / source.name.removesuffix(".gz")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rb") as reader, open(destination, "wb") as writer:
            shutil.copyfileobj(reader, writer)
        plain.append(str(destination))

    # The ICG has no function in the Liberty, so read_liberty leaves it out and its own model is used.
    written = unpacked / "cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(plain)}; write_verilog -noattr {written}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: yosys could not write the cell models\n{result.stdout}{result.stderr}")
    os.replace(written, target)
    shutil.rmtree(unpacked)
    stamp.write_text(listing)


# CHAIN TRACE
@dataclass
class Chain:
    source: str
    length: int
    inversions: int
    flops: list
    segments: list  # (instance, chain output, length)


class Design:
    def __init__(self, modules, cell_ports):
        self.modules = modules
        self.cell_ports = cell_ports
        self.traced = {}
        self.drivers = {}

    def ports_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {name: (direction, declared) for direction, name, declared in module.ports}
        return self.cell_ports.get(cell)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            ports = self.ports_of(instance.cell) or {}
            for pin, bits in instance.pins.items():
                direction, declared = ports.get(pin, ("input", None))
                if direction != "output":
                    continue
                if declared is None:
                    names = [pin]
                else:
                    msb, lsb = declared
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                for name, net in zip(names, bits):
                    drivers.setdefault(net, []).append((instance, name))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append((None, source))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module_name, output):
        """Follow a chain backwards from an output port bit to the input port bit that feeds it."""
        key = (module_name, output)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        inputs = set()
        for direction, name, declared in module.ports:
            if direction == "input":
                inputs.update(module.port_bits(name))
        drivers = self.driver_map(module)
        net = output
        length = 0
        inversions = 0
        flops = []
        segments = []
        visited = set()
        load = f"port {output}"
        while net not in inputs:
            if net in visited:
                raise TraceError(f"{module_name} {output}: loop at net {net}")
            visited.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                raise TraceError(f"{module_name} {output}: net {net} at {load} has {len(found)} drivers")
            instance, pin = found[0]
            if instance is None:
                net = pin
                continue
            cell = instance.cell
            if cell in self.modules:
                inner = self.trace(cell, pin)
                length += inner.length
                inversions += inner.inversions
                segments.append((instance.name, pin, inner.length))
                net = self.pin_bit(instance, inner.source)
                load = f"{instance.name} {inner.source}"
            elif SCAN_FLOP.match(cell) and pin == "QN":
                length += 1
                inversions += 1
                flops.append(instance.name)
                net = self.pin_bit(instance, "SI")
                load = f"{instance.name} SI"
            elif BUFFER.match(cell) and pin == "Y":
                net = self.pin_bit(instance, "A")
                load = f"{instance.name} A"
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = self.pin_bit(instance, "A")
                load = f"{instance.name} A"
            else:
                raise TraceError(f"{module_name} {output}: chain passes through {instance.name} ({cell} pin {pin})")
        chain = Chain(net, length, inversions, flops, segments)
        self.traced[key] = chain
        return chain

    def pin_bit(self, instance, port_bit):
        name, _, index = port_bit.partition("[")
        bits = instance.pins.get(name)
        if not bits:
            raise TraceError(f"{instance.name}: pin {name} is not connected")
        if not index:
            return bits[0]
        msb, lsb = self.ports_of(instance.cell)[name][1]
        position = msb - int(index[:-1]) if msb >= lsb else int(index[:-1]) - msb
        if len(bits) != abs(msb - lsb) + 1:
            raise TraceError(f"{instance.name}: pin {name} has {len(bits)} bits, not {abs(msb - lsb) + 1}")
        return bits[position]

    def scan_flops(self, module_name):
        return [instance.name for instance in self.modules[module_name].instances if SCAN_FLOP.match(instance.cell)]


# TESTBENCH
def testbench(module, chains, clock_names, resets, scan_enable, cycles):
    scan_ports = {name for chain in chains for name in (chain["in_port"], chain["out_port"])}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("  bit pattern [CHAINS * CYCLES];")
    lines.append("  bit received [CHAINS * CYCLES];")
    lines.append("  bit shifting = 1'b0;")
    lines.append("  int finished = 0;")
    connections = []
    for direction, name, declared in module.ports:
        width = f"[{declared[0]}:{declared[1]}] " if declared else ""
        if name in clock_names or name in resets or name == scan_enable or name in scan_ports:
            kind = "wire" if direction == "output" else "logic"
            start = "" if direction == "output" else " = '0"
            lines.append(f"  {kind} {width}{name}{start};")
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # Different periods keep the clock domains apart, so a chain crossing between them shows up.
    for index, clock in enumerate(clock_names):
        lines.append(f"  always #{5 + 2 * index} {clock} = ~{clock};")
    lines.append("")

    lines.append("  // RESET, THEN SHIFT")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append(f"    repeat (8) @(negedge {clock_names[0]});")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    repeat (8) @(negedge {clock_names[0]});")
    lines.append(f"    {scan_enable} = 1'b1;")
    lines.append("    shifting = 1'b1;")
    lines.append("  end")
    lines.append("")

    for clock in clock_names:
        lines.append(f"  // SHIFT ON {clock.upper()}")
        lines.append("  initial begin")
        lines.append("    wait (shifting);")
        lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
        lines.append(f"      @(negedge {clock});")
        for index, chain in enumerate(chains):
            if chain["clock"] != clock:
                continue
            lines.append(f"      received[{index} * CYCLES + cycle] = {chain['out']};")
            lines.append(f"      {chain['in']} = pattern[{index} * CYCLES + cycle];")
        lines.append("    end")
        lines.append("    finished++;")
        lines.append("  end")
        lines.append("")

    lines.append("  initial begin")
    lines.append(f"    wait (finished == {len(clock_names)});")
    lines.append('    $writememb("received.mem", received);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# CHECK
def bits_value(bits):
    return sum(bit << index for index, bit in enumerate(bits))


def compare(sent, received, length, inverted):
    """Mismatches of received against sent delayed by length shifts, and a diagnosis when there are any."""
    cycles = len(sent)
    checked = cycles - length
    mask = (1 << checked) - 1
    sent_value = bits_value(sent)
    received_value = bits_value(received)
    flip = mask if inverted else 0
    wrong = ((received_value >> length) ^ sent_value ^ flip) & mask
    if not wrong:
        return 0, checked, ""
    first = (wrong & -wrong).bit_length() - 1 + length
    diagnosis = "no delay matches"
    if received_value >> length & mask in (0, mask):
        diagnosis = f"output stuck at {received_value >> length & 1}"
    else:
        for delay in range(0, cycles - 64):
            window = (1 << (cycles - delay)) - 1
            difference = ((received_value >> delay) ^ sent_value) & window
            if difference in (0, window):
                polarity = "inverted" if difference else "true"
                diagnosis = f"output is the input delayed {delay} shifts, {polarity}"
                break
    return bin(wrong).count("1"), checked, f"first at shift {first}, {diagnosis}"


def parse_chains(specifications, scan_in, scan_out):
    chains = []
    for specification in specifications:
        bits, _, clock = specification.partition(":")
        if not clock:
            raise SystemExit(f"FAIL: chain specification {specification} has no clock")
        first, _, last = bits.partition("-")
        for index in range(int(first), int(last or first) + 1):
            chains.append({
                "index": index,
                "in_port": scan_in, "out_port": scan_out,
                "in": f"{scan_in}[{index}]", "out": f"{scan_out}[{index}]",
                "clock": clock,
            })
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of routed netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="routed netlists, top first")
    parser.add_argument("--model", action="append", default=[], help="own models of macros and clock gates")
    parser.add_argument("--chains", nargs="+", required=True, help="chain indices and clock, e.g. 0-15:clk 16:axil_clk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset, pulsed at the start")
    parser.add_argument("--edit", help="sed script applied to the copy of the top netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--cell-models", help="folder of the cell models written from the Liberty files, shared by runs")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--extra-shifts", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    start = time.monotonic()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for netlist in arguments.netlist:
        if not Path(netlist).is_file():
            print(f"FAIL: netlist {netlist} does not exist")
            return 1

    # CELL MODELS
    library = Path(arguments.cell_models or build.parent / "cells").resolve() / "cells.v"
    library.parent.mkdir(parents=True, exist_ok=True)
    build_cell_models(Path(arguments.liberty_dir), arguments.corner, library)
    cell_ports = model_ports(library)
    for model in arguments.model:
        cell_ports.update(model_ports(model))

    # NETLIST COPIES
    netlists = []
    for index, netlist in enumerate(arguments.netlist):
        copy = build / f"netlist_{index}.v"
        if index == 0 and arguments.edit:
            with open(copy, "w") as output:
                subprocess.run(["sed", "-f", arguments.edit, netlist], stdout=output, check=True)
            if copy.read_bytes() == Path(netlist).read_bytes():
                print(f"FAIL: {arguments.edit} changed nothing in {netlist}")
                return 1
            print(f"netlist {netlist} edited by {arguments.edit}")
        else:
            shutil.copyfile(netlist, copy)
        netlists.append(copy)

    modules = {}
    for netlist in netlists:
        try:
            for module in Parser(netlist.read_text()).modules():
                # A hard macro can also appear as an empty module in the netlist that places it.
                if module.name not in modules or len(module.instances) > len(modules[module.name].instances):
                    modules[module.name] = module
        except (SyntaxError, IndexError) as error:
            print(f"FAIL: cannot parse {netlist}: {error}")
            return 1
    if arguments.top not in modules:
        print(f"FAIL: module {arguments.top} is not in the netlists")
        return 1
    design = Design(modules, cell_ports)

    # Physical-only cells get empty models. Any other cell without a model stops the run.
    stubs = {}
    missing = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell in modules or instance.cell in cell_ports:
                continue
            if PHYSICAL_ONLY.match(instance.cell):
                stubs.setdefault(instance.cell, set()).update(instance.pins)
            else:
                missing.add(instance.cell)
    if missing:
        print(f"FAIL: no model for {' '.join(sorted(missing))}")
        return 1
    stub_file = build / "physical_cells.v"
    stub_file.write_text("".join(f"module {cell}({', '.join(sorted(pins))});\nendmodule\n" for cell, pins in sorted(stubs.items())))

    # CHAIN LENGTHS
    chains = parse_chains(arguments.chains, arguments.scan_in, arguments.scan_out)
    top = modules[arguments.top]
    failures = 0
    on_chains = set()
    for chain in chains:
        try:
            traced = design.trace(arguments.top, chain["out"])
            if traced.source != chain["in"]:
                raise TraceError(f"{chain['out']} is fed from {traced.source}, not from {chain['in']}")
            if traced.length == 0:
                raise TraceError(f"{chain['out']} has no scan flop")
        except TraceError as error:
            chain["error"] = str(error)
            continue
        chain["length"] = traced.length
        chain["inverted"] = traced.inversions % 2 == 1
        own = len(traced.flops)
        parts = [f"{own} own"] + [f"{instance} {pin} {length}" for instance, pin, length in reversed(traced.segments)]
        chain["parts"] = ", ".join(parts) if traced.segments else ""
        on_chains.update(traced.flops)
    flops = design.scan_flops(arguments.top)
    print(f"{arguments.top}: {len(flops)} scan flops, {len(on_chains)} of them on the chains checked here")
    for instance_module in sorted({instance.cell for instance in top.instances if instance.cell in modules}):
        inner = design.scan_flops(instance_module)
        inner_chained = set()
        for (module_name, _), traced in design.traced.items():
            if module_name == instance_module:
                inner_chained.update(traced.flops)
        print(f"{instance_module}: {len(inner)} scan flops, {len(inner_chained)} of them on the chains checked here")

    traced_chains = [chain for chain in chains if "length" in chain]
    if not traced_chains:
        for chain in chains:
            print(f"chain {chain['index']:2d}  {chain['in']} -> {chain['out']}  FAIL ({chain['error']})")
        return 1

    # PATTERN
    cycles = max(chain["length"] for chain in traced_chains) * 2 + arguments.extra_shifts
    generator = random.Random(arguments.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    with open(build / "pattern.mem", "w") as output:
        for pattern in patterns:
            output.write("".join(f"{bit}\n" for bit in pattern))

    clocks = list(dict.fromkeys(chain["clock"] for chain in chains))
    port_names = {name for _, name, _ in top.ports}
    for name in [*clocks, *arguments.reset, arguments.scan_enable, arguments.scan_in, arguments.scan_out]:
        if name not in port_names:
            print(f"FAIL: {name} is not a port of {arguments.top}")
            return 1
    (build / "scan_shift_tb.sv").write_text(testbench(top, chains, clocks, arguments.reset, arguments.scan_enable, cycles))

    # SIMULATION
    sources = [str(library), *arguments.model, str(stub_file), *map(str, netlists), str(build / "scan_shift_tb.sv")]
    verilator = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--threads", "1", "--build-jobs", str(arguments.jobs),
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "--top-module", "scan_shift_tb", "-Mdir", str(build / "obj"), *sources,
    ]
    compile_start = time.monotonic()
    with open(build / "verilator.log", "w") as log:
        result = subprocess.run(verilator, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL: Verilator build failed, see {build / 'verilator.log'}")
        return 1
    simulation_start = time.monotonic()
    received_file = build / "received.mem"
    received_file.unlink(missing_ok=True)
    with open(build / "simulation.log", "w") as log:
        result = subprocess.run(
            [str(build / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
            cwd=build, stdout=log, stderr=subprocess.STDOUT)
    finished = time.monotonic()
    print(f"Verilator build {simulation_start - compile_start:.0f} s, "
          f"simulation of {cycles} shifts {finished - simulation_start:.0f} s")
    if result.returncode != 0 or not received_file.exists():
        print(f"FAIL: simulation did not finish, see {build / 'simulation.log'}")
        return 1
    received_bits = [line.strip() for line in received_file.read_text().splitlines() if line.strip() and not line.startswith("//")]
    if len(received_bits) != len(chains) * cycles or any(bit not in ("0", "1") for bit in received_bits):
        print(f"FAIL: {received_file} holds {len(received_bits)} bits, not {len(chains) * cycles}")
        return 1

    # RESULTS
    for position, chain in enumerate(chains):
        label = f"chain {chain['index']:2d}  {chain['in']} -> {chain['out']}  {chain['clock']}"
        if "error" in chain:
            print(f"{label}  FAIL ({chain['error']})")
            failures += 1
            continue
        received = [int(bit) for bit in received_bits[position * cycles:(position + 1) * cycles]]
        wrong, checked, diagnosis = compare(patterns[position], received, chain["length"], chain["inverted"])
        polarity = "inverting" if chain["inverted"] else "non-inverting"
        parts = f" ({chain['parts']})" if chain["parts"] else ""
        if wrong:
            failures += 1
            print(f"{label}  {chain['length']} flops{parts}  {polarity}  FAIL ({wrong} of {checked} bits wrong, {diagnosis})")
        else:
            print(f"{label}  {chain['length']} flops{parts}  {polarity}  PASS ({checked} bits)")

    print(f"{len(chains) - failures} of {len(chains)} chains pass in {time.monotonic() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
