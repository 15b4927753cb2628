#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist: every chain must carry its pattern from scan_in to scan_out."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = ROOT / "build/kit/sg13g2_sram/verilog"
CLOCK_GATES = ROOT / "tb/scan_clock_gates.v"

# Shift at 25 MHz. Inputs change 1 ns after the period starts and scan_out is
# read at 15 ns, before the first rising edge, so a chain of N flops shows a
# pattern bit N periods after it was applied.
PERIOD_NS = 40
APPLY_NS = 1
SAMPLE_NS = 15
FIRST_RISE_NS = 20
RISE_STEP_NS = 10
RANDOM_MARGIN = 64


class NetlistError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = False
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.flop:
            return "scan_flop" if {"SCD", "SCE"} <= set(self.inputs) else "flop"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0], "").replace(" ", "")
            source = self.inputs[0]
            if function == source:
                return "buffer"
            if function in (f"!{source}", f"{source}'", f"(!{source})", f"({source}')"):
                return "inverter"
        return "logic"


def read_liberty(path):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = None
    with open(path) as stream:
        for line in stream:
            opens = line.count("{")
            if opens:
                opened = group.match(line)
                kind, name = opened.groups() if opened else ("", "")
                name = name.strip().strip('"')
                if kind == "cell" and len(stack) == 1:
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and len(stack) == 2 and kind in ("ff", "ff_bank"):
                    cell.flop = True
                stack.append((kind, name))
                stack.extend([("", "")] * (opens - 1))
            elif cell is not None:
                found = attribute.match(line)
                if found:
                    key, value = found.groups()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif len(stack) == 3 and stack[-1][0] == "pin":
                        if key == "direction":
                            cell.pins[stack[-1][1]] = value.strip()
                        elif key == "function":
                            cell.functions[stack[-1][1]] = value.strip()
            for _ in range(line.count("}")):
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell" and len(stack) == 1:
                    cell = None
    if not cells:
        raise NetlistError(f"no cell read from {path}")
    return cells


# Verilog netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                   r"|(\d+)|([()\[\]{}:;,.=#])|(.)", re.S)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, punct, other = match.groups()
        if other is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {other!r}")
        if escaped is not None:
            tokens.append(("id", escaped, match.start()))
        elif name is not None:
            tokens.append(("id", name, match.start()))
        elif constant is not None:
            tokens.append(("const", constant, match.start()))
        elif number is not None:
            tokens.append(("num", number, match.start()))
        elif punct is not None:
            tokens.append(("punct", punct, match.start()))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width)
    if re.search(r"[xXzZ?]", digits):
        if base == 2:
            bits = digits.rjust(width, "0")[-width:]
            return ["1'b" + bit.lower().replace("?", "z") for bit in bits]
        return ["1'bx"] * width
    bits = format(int(digits, base), "b").rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.port_bits = {}
        self.port_dir = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = tokenize(self.text, path)
        self.position = 0

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("eof", "", len(self.text))
        return self.tokens[self.position]

    def take(self, text=None, kind=None):
        token = self.peek()
        if token[0] == "eof":
            self.fail("unexpected end of file")
        if text is not None and token[1] != text:
            self.fail(f"expected '{text}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.fail(f"expected {kind}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def modules(self):
        found = []
        while self.peek()[0] != "eof":
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="id"), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.take(kind="id"))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take(kind="id")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
            elif word == "wire":
                self.declaration(module, None)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                module.assigns.append((left, right))
            elif word in ("reg", "logic", "tri", "supply0", "supply1", "parameter", "localparam", "always",
                          "initial", "generate", "defparam", "specify", "function", "task"):
                self.fail(f"'{word}' is not expected in a gate-level netlist")
            else:
                self.instance(module, word)
        missing = [port for port in module.port_order if port not in module.port_bits]
        if missing:
            raise NetlistError(f"{self.path}: module {module.name}: no direction for port {missing[0]}")
        return module

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="num"))
        self.take(":")
        lsb = int(self.take(kind="num"))
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction):
        if self.peek()[1] == "wire":
            self.take("wire")
        span = self.range()
        while True:
            name = self.take(kind="id")
            bits = bus_bits(name, *span) if span else [name]
            module.widths[name] = bits
            if direction:
                module.port_bits[name] = bits
                for bit in bits:
                    module.port_dir[bit] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "num":
                    self.fail("replication is not expected in a gate-level netlist")
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        name = self.take(kind="id")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="num"))
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="num"))
            self.take("]")
            return bus_bits(name, high, low)
        return list(module.widths.get(name, [name]))

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.fail(f"parameters on a {cell} instance are not expected")
        name = self.take(kind="id")
        if self.peek()[1] == "[":
            self.fail("instance arrays are not expected")
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"{name}: positional connections are not supported")
            self.take(".")
            pin = self.take(kind="id")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        for module in Parser(path).modules():
            other = modules.get(module.name)
            if other is not None and other.instances and module.instances:
                raise NetlistError(f"module {module.name} is defined in {other.path} and {path}")
            if other is None or module.instances:
                modules[module.name] = module
    return modules


# Connectivity

class Design:
    """One module's nets, with pins and ports by net."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.assigns:
            for a, b in zip(left, right):
                ra, rb = root(a), root(b)
                if ra != rb:
                    parent[ra] = rb
        self.root = root

        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.in_ports = {}
        self.out_ports = {}
        for bit, direction in module.port_dir.items():
            net = root(bit)
            if direction == "input":
                self.in_ports.setdefault(net, []).append(bit)
            else:
                self.out_ports.setdefault(net, []).append(bit)

        for cell, name, connections in module.instances:
            pins = {}
            for pin, bits in connections:
                for pin_bit, net in zip(self.pin_bits(cell, name, pin, bits), bits):
                    net = root(net)
                    pins[pin_bit] = net
                    direction = self.direction(cell, pin_bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
            if name in self.instances:
                raise NetlistError(f"{module.name}: instance {name} appears twice")
            self.instances[name] = (cell, pins)

    def pin_bits(self, cell, name, pin, bits):
        if cell in self.modules:
            ports = self.modules[cell].port_bits
            if pin not in ports:
                raise NetlistError(f"{self.module.name}: {name} connects {pin}, which {cell} does not have")
            if bits and len(ports[pin]) != len(bits):
                raise NetlistError(f"{self.module.name}: {name}.{pin} has {len(bits)} bits, {cell} has "
                                   f"{len(ports[pin])}")
            return ports[pin]
        if cell in self.cells:
            if pin not in self.cells[cell].pins:
                raise NetlistError(f"{self.module.name}: {name} connects {pin}, which {cell} does not have")
            if len(bits) > 1:
                raise NetlistError(f"{self.module.name}: {name}.{pin} has {len(bits)} bits")
            return [pin]
        if len(bits) == 1:
            return [pin]
        return [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]

    def direction(self, cell, pin_bit):
        if cell in self.modules:
            return self.modules[cell].port_dir.get(pin_bit)
        if cell in self.cells:
            return self.cells[cell].pins.get(pin_bit)
        return None

    def kind(self, name):
        cell = self.instances[name][0]
        if cell in self.modules:
            return "module"
        if cell in self.cells:
            return self.cells[cell].kind
        return "macro"

    def port_net(self, bit):
        return self.root(bit)

    def source(self, net, through_gates):
        """The input port behind a net, through buffers (and clock gates), and whether it is inverted."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.in_ports:
                return self.in_ports[net][0], inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            name, _ = drivers[0]
            cell, pins = self.instances[name]
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = pins.get(self.cells[cell].inputs[0])
            elif kind == "clock_gate" and through_gates:
                net = pins.get("CLK")
            else:
                return None, inverted
            if net is None:
                return None, inverted
        return None, inverted


def scan_index(bit, port):
    found = re.fullmatch(re.escape(port) + r"\[(\d+)\]", bit)
    return int(found.group(1)) if found else None


class Segment:
    def __init__(self):
        self.count = 0
        self.clocks = set()
        self.own = []
        self.end = None
        self.error = None
        self.last = None


class Tracer:
    """Follows chains from scan_in to scan_out, down into hardened blocks."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.designs = {}
        self.memo = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.modules, self.cells)
        return self.designs[name]

    def scan_flops(self, name):
        design = self.design(name)
        count = 0
        for inst, (cell, _) in design.instances.items():
            kind = design.kind(inst)
            count += 1 if kind == "scan_flop" else self.scan_flops(cell) if kind == "module" else 0
        return count

    def successors(self, design, net):
        found = []
        queue = [(net, False)]
        seen = {net}
        while queue:
            current, inverted = queue.pop()
            for bit in design.out_ports.get(current, []):
                if scan_index(bit, "scan_out") is not None:
                    found.append(("port", bit, None, inverted))
            for name, pin in design.loads.get(current, []):
                kind = design.kind(name)
                cell, pins = design.instances[name]
                if kind in ("buffer", "inverter"):
                    output = pins.get(self.cells[cell].outputs[0])
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inverted ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", name, None, inverted))
                elif kind == "module" and scan_index(pin, "scan_in") is not None:
                    found.append(("module", name, pin, inverted))
        return found

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        design = self.design(module_name)
        segment = Segment()
        self.memo[key] = segment
        net = design.port_net(start)
        segment.last = f"port {start}"
        visited = set()
        while True:
            following = self.successors(design, net)
            if not following:
                segment.error = f"the chain ends after {segment.last} without reaching a scan_out port"
                return segment
            if len(following) > 1:
                names = ", ".join(item[1] for item in following[:3])
                segment.error = f"the chain forks after {segment.last} (to {names})"
                return segment
            kind, name, pin, inverted = following[0]
            if inverted:
                segment.error = f"the link after {segment.last} is inverted"
                return segment

            if kind == "port":
                segment.end = name
                return segment

            if kind == "flop":
                if name in visited:
                    segment.error = f"the chain loops back to {name}"
                    return segment
                visited.add(name)
                cell, pins = design.instances[name]
                enable, inverted = design.source(pins.get("SCE", ""), through_gates=False)
                if enable != "scan_en" or inverted:
                    segment.error = f"{name} has its SCE pin on {enable or 'no port'}, not scan_en"
                    return segment
                clock, inverted = design.source(pins.get("CLK", ""), through_gates=True)
                if clock is None or inverted:
                    segment.error = f"{name} has no clock port behind its CLK pin"
                    return segment
                segment.clocks.add(clock)
                segment.count += 1
                segment.own.append(name)
                segment.last = name
                net = pins.get("Q")
                if net is None:
                    segment.error = f"{name} has no Q net"
                    return segment
                continue

            cell, pins = design.instances[name]
            inner = self.trace(cell, pin)
            if inner.error:
                segment.error = f"in {name}: {inner.error}"
                return segment
            segment.count += inner.count
            for clock in inner.clocks:
                outer, inverted = design.source(pins.get(clock, ""), through_gates=True)
                if outer is None or inverted:
                    segment.error = f"{name}.{clock} has no clock port of {module_name} behind it"
                    return segment
                segment.clocks.add(outer)
            if ("module", name, inner.end) in visited:
                segment.error = f"the chain passes {name}.{inner.end} twice"
                return segment
            visited.add(("module", name, inner.end))
            segment.last = f"{name}.{inner.end}"
            net = pins.get(inner.end)
            if net is None:
                segment.error = f"{name}.{inner.end} is not connected"
                return segment


def configured_chains(module):
    """SCAN_CHAINS of the block's flow configuration, as index to clock."""
    path = ROOT / "flow" / module / "config.mk"
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?SCAN_CHAINS\s*[:?]?=\s*(.*)", line)
        if found:
            chains = {}
            for entry in found.group(1).split():
                index, clock = entry.split(":")
                chains[int(index)] = clock
            return chains
    return None


# Simulation

def stream_for(index, length, longest):
    generator = random.Random(7919 * (index + 1))
    prbs = [generator.getrandbits(1) for _ in range(length + RANDOM_MARGIN)]
    tail = [generator.getrandbits(1) for _ in range(RANDOM_MARGIN)]
    return prbs + [0] * longest + [1] * longest + tail


def write_bench(path, module, clocks, cycles, pattern_file, result_file):
    width = len(module.port_bits["scan_in"])
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in module.port_order:
        bits = module.port_bits[port]
        direction = module.port_dir[bits[0]]
        declared = ""
        if bits != [port]:
            declared = f"[{scan_index(bits[0], port)}:{scan_index(bits[-1], port)}] "
        if direction != "input":
            lines.append(f"  wire {declared}{port};")
        elif port in clocks or port == "scan_in":
            lines.append(f"  logic {declared}{port} = '0;")
        else:
            value = "'1" if port in ("test_mode", "scan_en") or re.fullmatch(r"rst_\w*_n", port) else "'0"
            lines.append(f"  logic {declared}{port} = {value};")
    lines.append(f"  logic [{width - 1}:0] pattern [{cycles}];")
    lines.append("")

    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.port_order))
    lines.append("  );")
    lines.append("")

    for number, clock in enumerate(sorted(clocks)):
        rise = FIRST_RISE_NS + RISE_STEP_NS * number
        lines.append("  initial begin")
        lines.append(f"    #{rise};")
        lines.append("    forever begin")
        lines.append(f"      {clock} = 1'b1;")
        lines.append(f"      #{PERIOD_NS // 2} {clock} = 1'b0;")
        lines.append(f"      #{PERIOD_NS // 2};")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("  initial begin")
    lines.append("    int result;")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    result = $fopen(\"{result_file}\", \"w\");")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      #{APPLY_NS} scan_in = pattern[cycle];")
    lines.append(f"      #{SAMPLE_NS - APPLY_NS} $fwrite(result, \"%b\\n\", scan_out);")
    lines.append(f"      #{PERIOD_NS - SAMPLE_NS};")
    lines.append("    end")
    lines.append("    $fclose(result);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, timeout, what):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{what} ran past {timeout} s, see {log}")
        except OSError as error:
            raise NetlistError(f"{what} could not start: {error}")
    if status != 0:
        errors = [line.rstrip() for line in open(log) if "%Error" in line or "ERROR" in line][:10]
        raise NetlistError(f"{what} failed with status {status}, see {log}" +
                           "".join(f"\n  {line}" for line in errors))
    return time.monotonic() - start


def netlist_from_odb(odb, build, timeout):
    target = build / f"{odb.parent.parent.name}_{odb.stem}.v"
    script = build / f"{target.stem}.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)], build / f"{target.stem}.log", timeout,
        f"openroad writing {target.name}")
    if not target.exists():
        raise NetlistError(f"openroad wrote no {target}")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module to shift, e.g. mps_slice or mps_top")
    parser.add_argument("--build", required=True, type=Path, help="folder for the work files")
    parser.add_argument("--liberty", type=Path, default=LIBERTY)
    parser.add_argument("--sram-models", type=Path, default=SRAM_MODELS)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("netlists", nargs="+", type=Path, help="gate-level netlists (.v), or databases (.odb)")
    args = parser.parse_args()

    try:
        return check(args)
    except NetlistError as error:
        print(f"ERROR: {error}")
        print("scan shift: not run")
        return 2


def check(args):
    args.build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # netlists and cells
    paths = []
    for path in args.netlists:
        if not path.exists():
            raise NetlistError(f"{path} does not exist")
        paths.append(netlist_from_odb(path.resolve(), args.build, args.timeout) if path.suffix == ".odb" else path)
    cells = read_liberty(args.liberty)
    modules = read_netlists(paths)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {', '.join(str(path) for path in paths)}")
    top = modules[args.top]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in top.port_bits:
            raise NetlistError(f"{args.top} has no port {port}")

    # structure
    tracer = Tracer(modules, cells)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    hardened = [name for name in modules if name != args.top and name in used]
    faults = []
    for name in hardened + [args.top]:
        module = modules[name]
        if "scan_in" not in module.port_bits:
            continue
        chains = configured_chains(name)
        own = set()
        for bit in module.port_bits["scan_in"]:
            segment = tracer.trace(name, bit)
            own.update(segment.own)
            index = scan_index(bit, "scan_in")
            if chains is not None and index in chains and not segment.error:
                if segment.clocks != {chains[index]}:
                    segment.error = (f"flops on {', '.join(sorted(segment.clocks))}, SCAN_CHAINS "
                                     f"gives {chains[index]}")
            if not segment.error and segment.end != f"scan_out[{index}]":
                segment.error = f"scan_in[{index}] comes out at {segment.end}"
            if not segment.error and len(segment.clocks) > 1:
                segment.error = f"the chain mixes {' and '.join(sorted(segment.clocks))}"
        if chains is None and name != args.top:
            faults.append(f"{name}: no SCAN_CHAINS in its flow configuration")
        design = tracer.design(name)
        scan_flops = [inst for inst in design.instances if design.kind(inst) == "scan_flop"]
        left = sorted(set(scan_flops) - own)
        if left:
            faults.append(f"{name}: {len(left)} of {len(scan_flops)} scan flops are on no chain "
                          f"(first {left[0]})")

    # models
    models = [args.build / "cells.v", CLOCK_GATES]
    macros = sorted(cell for cell in used if cell not in modules and cell not in cells)
    for macro in macros:
        model = args.sram_models / f"{macro}.v"
        if not macro.startswith("RM_IHPSG13_"):
            raise NetlistError(f"{macro} is instantiated but no netlist given defines it")
        if not model.exists():
            raise NetlistError(f"no simulation model for {macro} (looked for {model}; make tech builds the kit)")
        models.append(model)
    if macros:
        cores = sorted(args.sram_models.glob("RM_IHPSG13_*_core_behavioral_bm_bist*.v"))
        if not cores:
            raise NetlistError(f"no SRAM core models in {args.sram_models}")
        models.extend(cores)
    gates = {cell.name for cell in cells.values() if cell.clock_gate}
    modelled = set(re.findall(r"^\s*module\s+(\w+)", CLOCK_GATES.read_text(), re.M))
    missing = sorted(cell for cell in used if cell in gates and cell not in modelled)
    if missing:
        raise NetlistError(f"no hand model for clock gate {missing[0]} in {CLOCK_GATES}")
    (args.build / "cells.ys").write_text(f"read_liberty -ignore_miss_func -ignore_miss_dir {args.liberty}\n"
                                         f"write_verilog -noattr {args.build / 'cells.v'}\n")
    run(["yosys", "-q", "-l", str(args.build / "cells.log"), str(args.build / "cells.ys")],
        args.build / "cells.yosys.log", args.timeout, "yosys writing the cell models")

    # patterns
    in_bits = top.port_bits["scan_in"]
    out_bits = top.port_bits["scan_out"]
    indexes = [scan_index(bit, "scan_in") for bit in in_bits]
    segments = {index: tracer.trace(args.top, f"scan_in[{index}]") for index in indexes}
    total = tracer.scan_flops(args.top)
    longest = max([segment.count for segment in segments.values()] + [1])
    window = total + 16
    streams = {index: stream_for(index, total, longest) for index in indexes}
    length = len(next(iter(streams.values())))
    cycles = length + window
    pattern_file = args.build / "patterns.txt"
    with open(pattern_file, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(streams[index][cycle]) if cycle < length else "0" for index in indexes) + "\n")

    # bench
    chain_clocks = set()
    for segment in segments.values():
        chain_clocks |= segment.clocks
    for name in [args.top] + hardened:
        chain_clocks |= set((configured_chains(name) or {}).values()) & set(top.port_bits)
    result_file = args.build / "scan_out.txt"
    bench = args.build / "scan_shift_tb.sv"
    write_bench(bench, top, chain_clocks, cycles, pattern_file.resolve(), result_file.resolve())
    if result_file.exists():
        result_file.unlink()

    objects = args.build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "--top-module", "scan_shift_tb", "-Mdir", str(objects), str(bench)]
    command += [str(path) for path in models] + [str(path) for path in paths]
    build_seconds = run(command, args.build / "verilator.log", args.timeout, "verilator")
    simulate_seconds = run([str(objects / "Vscan_shift_tb")], args.build / "simulation.log", args.timeout,
                           "the simulation")

    # results
    if not result_file.exists():
        raise NetlistError(f"the simulation wrote no {result_file}")
    rows = result_file.read_text().split()
    if len(rows) != cycles or any(len(row) != len(out_bits) or set(row) - {"0", "1"} for row in rows):
        raise NetlistError(f"{result_file}: expected {cycles} lines of {len(out_bits)} bits")
    columns = {}
    for position, bit in enumerate(out_bits):
        columns[scan_index(bit, "scan_out")] = "".join(row[position] for row in rows)

    expected = configured_chains(args.top) or {}
    failed = 0
    print(f"scan shift of {args.top}: {len(indexes)} chains, {cycles} shift cycles at 25 MHz, "
          f"{total} scan flops in the design")
    print(f"{'chain':<6} {'clock':<11} {'flops':>6} {'length':>7}  result")
    for index in sorted(indexes):
        segment = segments[index]
        clock = expected.get(index) or ",".join(sorted(segment.clocks)) or "-"
        wanted = "".join(map(str, streams[index]))
        seen = columns[index].find(wanted) if index in columns else -1
        reasons = []
        if segment.error:
            reasons.append(segment.error)
        if seen < 0:
            observed = columns.get(index, "")[window:]
            if observed and len(set(observed)) == 1:
                reasons.append(f"scan_out[{index}] stays at {observed[0]}")
            else:
                reasons.append(f"the pattern never comes out of scan_out[{index}]")
        elif not segment.error and seen != segment.count:
            reasons.append(f"the pattern comes out after {seen} shifts, the netlist has {segment.count} flops")
        verdict = "FAIL" if reasons else "PASS"
        failed += bool(reasons)
        length_text = str(seen) if seen >= 0 else "-"
        print(f"{index:<6} {clock:<11} {segment.count:>6} {length_text:>7}  {verdict}")
        for reason in reasons:
            print(f"  chain {index}: {reason}")
    for fault in faults:
        print(f"FAIL: {fault}")

    print(f"times: parse and trace {time.monotonic() - started - build_seconds - simulate_seconds:.0f} s, "
          f"verilator build {build_seconds:.0f} s, simulation {simulate_seconds:.0f} s")
    passed = len(indexes) - failed
    print(f"scan shift: {passed} passed, {failed} failed")
    return 1 if failed or faults else 0


if __name__ == "__main__":
    sys.exit(main())
