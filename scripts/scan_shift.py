#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import random
import re
import shlex
import signal
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

CLOCKS = ("clk", "pclk")
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "presetn")  # shift mode, resets deasserted
HALF_PERIOD_NS = 5
# Each shift runs once with the clocks in phase and once with pclk a nanosecond late and early. The two
# clock trees are not balanced against each other, and a crossing without a working lockup latch fails
# in one of the skewed runs.
PCLK_OFFSETS_NS = (0, 1, -1)
EXTRA_BITS = 64  # compared beyond the longest chain
PHYSICAL = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
THRESHOLD = re.compile(r"_75t_(L|SL)$")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
SPARE_FLOP = re.compile(r"spare_g\d\d_flop_\d+")  # tied off and kept off the chains


class Unreadable(Exception):
    pass


# NETLIST PARSER

TOKEN = re.compile(r"""(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)
    |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
    |(?P<punct>[()\[\]{}.,;:#=])|(?P<other>.)""", re.S | re.X)


@dataclass
class Instance:
    cell: str
    name: str
    cell_span: tuple
    pins: dict = field(default_factory=dict)  # pin -> list of bits, most significant first
    spans: dict = field(default_factory=dict)  # pin -> text span of its connection


@dataclass
class Module:
    name: str
    path: str
    ports: dict = field(default_factory=dict)  # name -> (direction, msb, lsb) with msb None when scalar
    order: list = field(default_factory=list)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    aliases: dict = field(default_factory=dict)


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(f"unexpected character {match.group()!r}", match.start())
            value = match.group()[1:] if kind == "escaped" else match.group()
            self.tokens.append((kind, value, match.start(), match.end()))
        self.position = 0

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.tokens[self.position][2] if self.position < len(self.tokens) else len(self.text)
        line = self.text.count("\n", 0, offset) + 1
        raise Unreadable(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, start, end = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def identifier(self):
        kind = self.tokens[self.position][0] if self.position < len(self.tokens) else None
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{self.peek()}'")
        return self.take()

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail(f"expected 'module', found '{self.peek()}'")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier(), self.path)
        self.take("(")
        while self.peek() != ")":
            module.order.append(self.identifier())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif word is None:
                self.fail("module has no endmodule")
            else:
                self.instance(module)
        self.take("endmodule")
        missing = [name for name in module.order if name not in module.ports]
        if missing:
            self.fail(f"module {module.name}: ports without direction: {' '.join(missing[:5])}")
        return module

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        msb, lsb = self.range()
        while True:
            name = self.identifier()
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind != "wire":
                module.ports[name] = (kind, msb, lsb)
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, module):
        """Bits of one expression, most significant first; a constant bit is ('', value)."""
        if self.peek() == "{":
            self.take("{")
            found = self.bits(module)
            while self.peek() == ",":
                self.take(",")
                found += self.bits(module)
            self.take("}")
            return found
        kind = self.tokens[self.position][0]
        if kind == "number":
            value = self.take()
            match = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", value)
            if not match:
                self.fail(f"constant {value} is not a binary literal")
            digits = match.group(3).replace("_", "")
            width = int(match.group(1))
            return [("", digit) for digit in digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")[-width:]]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def assign(self, module):
        self.take("assign")
        target = self.bits(module)
        self.take("=")
        source = self.bits(module)
        self.take(";")
        if len(target) != len(source):
            self.fail("assign with unequal widths")
        for left, right in zip(target, source):
            module.aliases[left] = right

    def instance(self, module):
        start = self.tokens[self.position]
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell} are not read")
        instance = Instance(cell, self.identifier(), (start[2], start[3]))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            first = self.tokens[self.position][2]
            instance.pins[pin] = [] if self.peek() == ")" else self.bits(module)
            instance.spans[pin] = (first, self.tokens[self.position][2])
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


# CELL AND MACRO MODELS

def model_ports(paths):
    """Direction and range of every port of every module in the model files."""
    found = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            direction = None
            bounds = (None, None)
            for word in re.findall(r"[A-Za-z_][\w$]*|\[\s*\d+\s*:\s*\d+\s*\]|[;()]", match.group(2)):
                if word in ("input", "output", "inout"):
                    direction, bounds = word, (None, None)
                elif word in (";", ")"):
                    direction = None
                elif word.startswith("["):
                    bounds = tuple(int(value) for value in re.findall(r"\d+", word))
                elif direction and word not in ("wire", "reg", "logic", "signed", "var"):
                    ports.setdefault(word, (direction, *bounds))
            found.setdefault(match.group(1), ports)
    return found


def pin_index(ports, pin, position, width):
    direction, msb, lsb = ports[pin]
    if msb is None:
        return None
    return msb - position if msb >= lsb else msb + position


# CHAIN TRACING

@dataclass
class Chain:
    source: tuple = None
    length: int = 0
    inversions: int = 0
    lockups: int = 0
    flops: list = field(default_factory=list)  # this module's own, from scan out back to scan in
    through: list = field(default_factory=list)
    fault: str = ""


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.drivers = {}
        self.traced = {}

    def ports_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {name: module.ports[name] for name in module.order}
        return self.library.get(cell, self.library.get(THRESHOLD.sub("_75t_R", cell)))

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                if msb is None:
                    drivers.setdefault((name, None), []).append(("port", name, None))
                else:
                    step = -1 if msb >= lsb else 1
                    for index in range(msb, lsb + step, step):
                        drivers.setdefault((name, index), []).append(("port", name, index))
        for instance in module.instances:
            ports = self.ports_of(instance.cell)
            if ports is None:
                continue
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise Unreadable(f"{module.path}: {instance.cell} {instance.name} has no pin {pin}")
                if ports[pin][0] != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit[0]:
                        drivers.setdefault(bit, []).append((instance, pin, pin_index(ports, pin, position, len(bits))))
        self.drivers[module.name] = drivers
        return drivers

    def connection(self, instance, pin, index=None):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if index is None:
            return bits[0] if len(bits) == 1 else None
        direction, msb, lsb = self.ports_of(instance.cell)[pin]
        position = msb - index if msb >= lsb else index - msb
        return bits[position] if 0 <= position < len(bits) else None

    def trace(self, module, port_bit):
        """Walk back from an output port bit to the input port bit that feeds it."""
        key = (module.name, port_bit)
        if key in self.traced:
            return self.traced[key]
        chain = Chain()
        self.traced[key] = chain
        drivers = self.driver_map(module)
        net = port_bit
        seen = set()
        while True:
            while net in module.aliases:
                net = module.aliases[net]
            label = net[0] if net[1] is None else f"{net[0]}[{net[1]}]"
            if net in seen:
                chain.fault = f"loop at net {label}"
                return chain
            seen.add(net)
            if not net[0]:
                chain.fault = f"tied to constant {net[1]}"
                return chain
            found = drivers.get(net, [])
            if len(found) != 1:
                chain.fault = f"net {label} has {len(found)} drivers"
                return chain
            instance, pin, index = found[0]
            if instance == "port":
                chain.source = (pin, index)
                return chain
            cell = THRESHOLD.sub("_75t_R", instance.cell)
            if instance.cell in self.modules:
                inner = self.trace(self.modules[instance.cell], (pin, index))
                if inner.fault:
                    chain.fault = f"in {instance.name}: {inner.fault}"
                    return chain
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.lockups += inner.lockups
                chain.through.append(f"{instance.name}.{inner.source[0]}[{inner.source[1]}]")
                net = self.connection(instance, *inner.source)
            elif BUFFER.match(cell) and pin == "Y":
                net = self.connection(instance, "A")
            elif INVERTER.match(cell) and pin == "Y":
                chain.inversions += 1
                net = self.connection(instance, "A")
            elif SCAN_FLOP.match(cell) and pin == "QN":
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(instance)
                net = self.connection(instance, "SI")
            elif LATCH.match(cell) and pin == "Q":
                chain.lockups += 1
                net = self.connection(instance, "D")
            else:
                chain.fault = f"passes through {instance.cell} {instance.name} pin {pin}"
                return chain
            if net is None:
                chain.fault = f"{instance.cell} {instance.name} has an open input on the chain"
                return chain


# SIMULATION FILES

def netlist_copy(text, modules, library, breaks):
    """The netlist as simulated: threshold variants take the regular model, and breaks are applied."""
    edits = []
    for module in modules:
        for instance in module.instances:
            if instance.cell not in library and instance.cell not in {other.name for other in modules}:
                renamed = THRESHOLD.sub("_75t_R", instance.cell)
                if renamed != instance.cell and renamed in library:
                    edits.append((*instance.cell_span, renamed))
            if instance.name in breaks:
                edits.append((*instance.spans["SI"], breaks[instance.name]))
    pieces = []
    last = 0
    for start, end, replacement in sorted(edits):
        pieces += [text[last:start], replacement]
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def testbench(top, cycles, patterns, width, pclk_offset):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name in top.order:
        direction, msb, lsb = top.ports[name]
        bounds = "" if msb is None else f"[{msb}:{lsb}] "
        if name in CLOCKS or name in HELD_HIGH:
            lines.append(f"  reg {bounds}{name} = {'0' if name in CLOCKS else '1'};")
        elif name == "scan_in":
            lines.append(f"  reg {bounds}scan_in;")
        elif direction == "input":
            lines.append(f"  reg {bounds}{name} = 0;")
        else:
            lines.append(f"  wire {bounds}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {top.name} dut (\n" + ",\n".join(connections) + ");")
    delays = {"clk": max(0, -pclk_offset), "pclk": max(0, pclk_offset)}
    for clock in CLOCKS:
        if clock in top.ports:
            lines.append(f"  initial begin #{delays[clock]}; forever #{HALF_PERIOD_NS} {clock} = ~{clock}; end")
    lines.append("  initial begin")
    words = ["".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) for cycle in range(cycles)]
    lines.append(f"    scan_in = {width}'b{words[0]};")
    for cycle in range(cycles):
        lines.append("    @(negedge clk);")
        lines.append(f'    $display("SHIFT {cycle} %b", scan_out);')
        if cycle + 1 < cycles:
            lines.append(f"    scan_in = {width}'b{words[cycle + 1]};")
    lines += ['    $display("SHIFT DONE");', "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def judge(observed, sent, length, inverted):
    """First mismatch after the flush, and the delay and polarity that the output does follow."""
    cycles = len(sent)
    first = None
    unknown = 0
    for cycle in range(length - 1, cycles):
        expected = sent[cycle - length + 1] ^ inverted
        got = observed[cycle]
        if got not in "01":
            unknown += 1
        if got != str(expected) and first is None:
            first = f"cycle {cycle}: {got}, expected {expected}"
    if first is None:
        return None, ""
    fits = []
    for delay in range(1, cycles - EXTRA_BITS // 2):
        for flip in (0, 1):
            if all(observed[cycle] == str(sent[cycle - delay + 1] ^ flip) for cycle in range(delay - 1, cycles)):
                fits.append(f"{delay} flops {'inverted' if flip else 'true'}")
    follows = f"output follows {', '.join(fits)}" if fits else "output follows no delay of the pattern"
    if unknown:
        follows += f", {unknown} unknown bits after the flush"
    return first, follows


def simulate(template, file_list, folder, cycles, width, timeout):
    """Words of scan_out by cycle, and what kept the run from giving all of them."""
    command = template.format(files=shlex.quote(str(file_list.resolve())), top="scan_shift_tb")
    log = folder / "sim.log"
    # The simulator runs in a session of its own, so a time-out ends all that it started.
    run = subprocess.Popen(command, shell=True, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                           text=True, start_new_session=True)
    try:
        printed = run.communicate(timeout=timeout)[0]
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        run.wait()
        return {}, f"simulator timed out after {timeout} s"
    log.write_text(printed)
    observed = {}
    done = False
    for line in printed.splitlines():
        match = re.fullmatch(r"\s*SHIFT (\d+) ([01xzXZ]+)\s*", line)
        if match and len(match.group(2)) == width:
            observed[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == "SHIFT DONE":
            done = True
    if run.returncode != 0:
        return observed, f"simulator exit {run.returncode} (see {log})"
    if not done or sorted(observed) != list(range(cycles)):
        return observed, f"simulator printed {len(observed)} of {cycles} cycles (see {log})"
    return observed, ""


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files; the first holds the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan ports the top must have")
    parser.add_argument("--cells", action="append", default=[], help="cell model files")
    parser.add_argument("--macros", action="append", default=[], help="macro model files")
    parser.add_argument("--sim", help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True, help="folder for the simulation files")
    parser.add_argument("--report", help="copy of the report")
    parser.add_argument("--break-chain", type=int, help="bypass one flop of this chain in the simulated copy")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def finish(code):
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(lines) + "\n")
        return code

    say(f"Scan shift of {args.top}")
    for path in args.netlist:
        if Path(path).is_file():
            stamp = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime, datetime.timezone.utc)
            digest = hashlib.md5(Path(path).read_bytes()).hexdigest()
            say(f"Netlist {path}, written {stamp:%Y-%m-%d %H:%M} UTC, md5 {digest}")

    # READ
    try:
        for path in args.cells + args.macros + args.netlist:
            if not Path(path).is_file():
                raise Unreadable(f"{path} is missing")
        library = model_ports(args.cells + args.macros)
        texts = {}
        modules = {}
        dropped = {}
        for path in args.netlist:
            text = Path(path).read_text()

            # Fill, tap and decap cells have no pins and no function, so they are left out. Each leaves
            # its line ending behind, so that messages give the line of the original file.
            def drop(match):
                dropped[match.group(1)] = dropped.get(match.group(1), 0) + 1
                return "\n"
            text = PHYSICAL.sub(drop, text)
            texts[path] = text
            for module in Parser(text, path).modules():
                if module.name in modules:
                    raise Unreadable(f"module {module.name} is defined twice")
                modules[module.name] = module
        if args.top not in modules:
            raise Unreadable(f"no module {args.top} in the netlists")
        unknown = sorted({instance.cell for module in modules.values() for instance in module.instances
                          if instance.cell not in modules and instance.cell not in library
                          and THRESHOLD.sub("_75t_R", instance.cell) not in library})
        if unknown:
            raise Unreadable(f"cells without a model: {' '.join(unknown)}")
        top = modules[args.top]
        for name in ("scan_in", "scan_out", "scan_en", "clk"):
            if name not in top.ports:
                raise Unreadable(f"{args.top} has no port {name}")
        for name in ("scan_in", "scan_out"):
            direction, msb, lsb = top.ports[name]
            width = 1 if msb is None else abs(msb - lsb) + 1
            if width != args.chains or (msb is not None and min(msb, lsb) != 0):
                raise Unreadable(f"{name} of {args.top} is {width} bits wide, not [{args.chains - 1}:0]")
    except Unreadable as error:
        say(f"UNREADABLE {error}")
        say("SCAN SHIFT FAIL: input not read")
        return finish(2)
    if dropped:
        say("Cells without pins, left out: " + ", ".join(f"{cell} {count}" for cell, count in sorted(dropped.items())))

    # TRACE
    design = Design(modules, library)
    try:
        chains = [design.trace(top, ("scan_out", index)) for index in range(args.chains)]
        for index, chain in enumerate(chains):
            if not chain.fault and chain.source != ("scan_in", index):
                name = chain.source[0] if chain.source[1] is None else f"{chain.source[0]}[{chain.source[1]}]"
                chain.fault = f"starts at input {name}"
            if not chain.fault and chain.length == 0:
                chain.fault = "holds no flop"
    except Unreadable as error:
        say(f"UNREADABLE {error}")
        say("SCAN SHIFT FAIL: netlist not traced")
        return finish(2)

    # Coverage of every module reached: each scan flop on exactly one chain of its own module, and each
    # spare flop on none.
    coverage_faults = []
    for module in [top] + [modules[name] for name in sorted({instance.cell for instance in top.instances} & set(modules))]:
        owners = {}
        for (owner, port_bit), chain in design.traced.items():
            if owner == module.name:
                for flop in chain.flops:
                    owners.setdefault(flop.name, []).append(port_bit)
        flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
        on_chain = [flop.name for flop in flops if flop.name in owners]
        spares = {flop.name for flop in flops if SPARE_FLOP.fullmatch(flop.name)}
        loose = [flop.name for flop in flops if flop.name not in owners and flop.name not in spares]
        shared = [name for name, bits in owners.items() if len(bits) > 1]
        chained_spares = [name for name in on_chain if name in spares]
        say(f"Scan flops in {module.name}: {len(flops)}, on a chain {len(on_chain)}, on none {len(loose)}, "
            f"on several {len(shared)}, spare flops set apart {len(spares) - len(chained_spares)}")
        if loose:
            coverage_faults.append(f"{module.name}: on no chain: {' '.join(loose[:5])}")
        if shared:
            coverage_faults.append(f"{module.name}: on several chains: {' '.join(shared[:5])}")
        if chained_spares:
            coverage_faults.append(f"{module.name}: spare flops on a chain: {' '.join(chained_spares[:5])}")

    # BREAK
    breaks = {}
    if args.break_chain is not None:
        chain = chains[args.break_chain]
        if chain.fault or len(chain.flops) < 2:
            say(f"UNREADABLE chain {args.break_chain} has no two flops of {args.top} to break between")
            return finish(2)
        middle = len(chain.flops) // 2
        bypassed = chain.flops[middle]
        text = texts[top.path]
        span = bypassed.spans["SI"]
        breaks[chain.flops[middle - 1].name] = text[span[0]:span[1]]
        say(f"Broken on purpose: chain {args.break_chain} bypasses {bypassed.name} in the simulated copy")

    # SIMULATE
    traced = [chain for chain in chains if not chain.fault]
    cycles = (max(chain.length for chain in traced) if traced else 0) + EXTRA_BITS
    generators = [random.Random(1000 + index) for index in range(args.chains)]
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for generator in generators]
    runs = []  # (pclk offset, observed words by cycle, fault of the run)
    if traced and not args.sim:
        runs.append((0, {}, "no simulator command given"))
    elif traced:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        copies = []
        for number, path in enumerate(args.netlist):
            copy = out / f"netlist_{number}.v"
            copy.write_text(netlist_copy(texts[path], [module for module in modules.values() if module.path == path],
                                         library, breaks if path == top.path else {}))
            copies.append(copy)
        say(f"Simulation: {cycles} shift cycles, pclk offsets {', '.join(f'{offset:+d} ns' for offset in PCLK_OFFSETS_NS)}")
        for offset in PCLK_OFFSETS_NS:
            folder = out / f"pclk_{offset:+d}ns"
            folder.mkdir(exist_ok=True)
            bench = folder / "scan_shift_tb.v"
            bench.write_text(testbench(top, cycles, patterns, args.chains, offset))
            file_list = folder / "files.f"
            file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in args.cells + args.macros + copies + [bench]))
            runs.append((offset, *simulate(args.sim, file_list, folder, cycles, args.chains, args.timeout)))

    # REPORT
    say()
    say(f"{'chain':>5}  {'length':>6}  {'lockups':>7}  {'polarity':<8}  {'result':<6}  detail")
    failures = 0
    for index, chain in enumerate(chains):
        polarity = "inverted" if chain.inversions % 2 else "true"
        through = f" via {', '.join(chain.through)}" if chain.through else ""
        if chain.fault:
            result, detail = "FAIL", f"not traced: {chain.fault}"
        else:
            column = args.chains - 1 - index
            problems = []
            for offset, observed, fault in runs:
                if fault:
                    problems.append(fault)
                    continue
                seen = "".join(observed[cycle][column] for cycle in range(cycles))
                first, follows = judge(seen, patterns[index], chain.length, chain.inversions % 2)
                if first:
                    problems.append(f"pclk {offset:+d} ns: first mismatch {first}; {follows}")
            result, detail = ("FAIL", " | ".join(problems)) if problems else \
                ("PASS", f"{cycles - chain.length + 1} bits compared in {len(runs)} runs{through}")
        failures += result == "FAIL"
        length = str(chain.length) if not chain.fault else "-"
        lockups = str(chain.lockups) if not chain.fault else "-"
        say(f"{index:>5}  {length:>6}  {lockups:>7}  {polarity if not chain.fault else '-':<8}  {result:<6}  {detail}")
    say()
    for fault in coverage_faults:
        say(f"FAIL coverage: {fault}")
    if failures or coverage_faults:
        say(f"SCAN SHIFT FAIL: {failures} of {args.chains} chains failed" +
            (f", {len(coverage_faults)} coverage faults" if coverage_faults else ""))
        return finish(1)
    say(f"SCAN SHIFT PASS: {args.chains} chains")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
