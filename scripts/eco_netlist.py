#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import random
import re
import subprocess
import sys

BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
TIES = {"TIEHI": "CONST1", "TIELO": "CONST0"}
FLOPS = {"DFFHQN", "SDFH"}
EQUIVALENCE_SWEEP = ["yosys-abc"]
PHYSICAL = {"FILLER", "FILLERxp5", "TAPCELL", "DECAP"}
CONSTANTS = {"1'b0": "CONST0", "1'b1": "CONST1", "1'h0": "CONST0", "1'h1": "CONST1"}


def cell_kind(master):
    """The cell's function without drive strength and threshold voltage."""
    match = re.match(r"^([A-Z][A-Za-z0-9]*?)(x[0-9p]+f?)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


# LIBERTY
# Pin directions of every cell, and the function of each output of a combinational cell.
def read_liberty(paths):
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in re.finditer(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\b(direction|function)\s*:\s*"([^"]*)"|'
                                 r'\bdirection\s*:\s*(\w+)', text):
            if match.group(1) == "cell":
                cell = match.group(2)
                directions.setdefault(cell, {})
            elif match.group(1) in ("pin", "bus"):
                pin = re.sub(r"\[.*$", "", match.group(2))
            elif cell is None or pin is None:
                continue
            elif match.group(3) == "function":
                functions.setdefault(cell, {})[pin] = match.group(4)
            else:
                directions[cell][pin] = match.group(4) or match.group(5)
    return directions, functions


def compile_function(text):
    """A Liberty function as a Python function of a dict of input words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            return lambda words, full: full ^ operand(words, full)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = inner
        else:
            result = lambda words, full, name=token: words[name]
        while peek() == "'":
            take()
            result = (lambda operand: lambda words, full: full ^ operand(words, full))(result)
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "^") or (peek() not in (None, "+", ")")):
            operator = take() if peek() in ("*", "^") else "*"
            right = primary()
            left = terms.pop()
            if operator == "*":
                terms.append(lambda words, full, a=left, b=right: a(words, full) & b(words, full))
            else:
                terms.append(lambda words, full, a=left, b=right: a(words, full) ^ b(words, full))
        return terms[0]

    def disjunction():
        result = conjunction()
        while peek() == "+":
            take()
            right = conjunction()
            result = (lambda a, b: lambda words, full: a(words, full) | b(words, full))(result, right)
        return result

    function = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {text}")
    return function


def smt_function(text, inputs):
    """A Liberty function as an SMT-LIB term over the terms of its inputs."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            result = disjunction()
            take()
        else:
            result = inputs[token]
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "^") or (peek() not in (None, "+", ")")):
            operator = take() if peek() in ("*", "^") else "*"
            result = f"({'and' if operator == '*' else 'xor'} {result} {primary()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() == "+":
            take()
            result = f"(or {result} {conjunction()})"
        return result

    return disjunction()


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.widths = {}
        self.ports = {}
        self.insts = {}
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "endmodule"):
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1])
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"eco_netlist: {path}: cannot read the statement '{statement[:80]}'")
            master, name, body = match.groups()
            conns = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|(?:[^()\s]*))\s*\)", body):
                conns[pin] = self.bits(value.strip())
            self.insts[self.unescape(name)] = (master, conns)

    @staticmethod
    def statements(text):
        # Escaped names may hold ';', so split only outside them.
        statement = []
        position = 0
        for match in re.finditer(r"\\\S+\s|;", text):
            if match.group(0) == ";":
                statement.append(text[position:match.start()])
                yield "".join(statement).strip()
                statement = []
                position = match.end()
        if text[position:].strip() and text[position:].strip() != "endmodule":
            yield text[position:].strip()

    @staticmethod
    def unescape(name):
        return name[1:].strip() if name.startswith("\\") else name

    def declare(self, kind, rest):
        match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", rest.strip())
        msb, lsb, names = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else (None, None, rest)
        for name in re.findall(r"\\\S+|[^\s,]+", names):
            name = self.unescape(name)
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind in ("input", "output"):
                bits = [name] if msb is None else [f"{name}[{i}]" for i in self.range(msb, lsb)]
                for bit in bits:
                    self.ports[bit] = kind

    @staticmethod
    def range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def bits(self, value):
        """A connection as its bits, most significant first."""
        if value.startswith("{"):
            return [bit for part in re.findall(r"\\\S+\s|[^\s,{}]+", value[1:-1]) for bit in self.bits(part.strip())]
        if value == "":
            return []
        if value.startswith("\\"):
            return [value[1:].strip()]
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-F]+)$", value)
        if match:
            width, base, digits = int(match.group(1)), match.group(2), match.group(3)
            number = int(digits, 2 if base == "b" else 16)
            return ["CONST1" if (number >> i) & 1 else "CONST0" for i in reversed(range(width))]
        match = re.match(r"^(\S+)\[(\d+):(\d+)\]$", value)
        if match:
            return [f"{match.group(1)}[{i}]" for i in self.range(int(match.group(2)), int(match.group(3)))]
        if value in self.widths:
            msb, lsb = self.widths[value]
            return [f"{value}[{i}]" for i in self.range(msb, lsb)]
        return [value]

    def index(self, directions):
        """Pins by bit, and the driver and loads of every net."""
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)
            else:
                self.loads[name].append(("PORT", name))
        for name, (master, conns) in self.insts.items():
            if cell_kind(master) in PHYSICAL:
                continue
            pin_directions = directions.get(master)
            if pin_directions is None:
                sys.exit(f"eco_netlist: no Liberty view names the cell {master}")
            pins = {}
            for pin, nets in conns.items():
                if pin not in pin_directions:
                    sys.exit(f"eco_netlist: {master} has no pin {pin} in its Liberty view")
                for position, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    pins[bit] = net
                    if pin_directions[pin] == "output":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
            self.pins[name] = (master, pins, pin_directions)

    def outputs(self, name):
        master, pins, directions = self.pins[name]
        return {bit: net for bit, net in pins.items() if directions[re.sub(r"\[.*$", "", bit)] == "output"}

    def inputs(self, name):
        master, pins, directions = self.pins[name]
        return {bit: net for bit, net in pins.items() if directions[re.sub(r"\[.*$", "", bit)] != "output"}


# RELEASED ROOTS
# A net is known by its root: the net ahead of any buffer or inverter pair that the layout added.
def released_roots(released):
    roots = {}

    def root(net):
        if net in CONSTANTS.values():
            return net
        if net in roots:
            return roots[net]
        result = net
        driver = released.driver.get(net)
        if driver and driver[0] != "PORT":
            master = released.pins[driver[0]][0]
            kind = cell_kind(master)
            if kind in BUFFERS:
                result = root(released.inputs(driver[0])["A"])
            elif kind in TIES:
                result = TIES[kind]
            elif kind == "INV":
                before = released.inputs(driver[0])["A"]
                first = released.driver.get(before)
                if first and first[0] != "PORT" and cell_kind(released.pins[first[0]][0]) == "INV":
                    result = root(released.inputs(first[0])["A"])
        roots[net] = result
        return result

    return root


# SIGNATURES
# Each net is simulated over the same random words at the leaves of both netlists: ports, register
# outputs and macro outputs, which keep their names. Nets with equal words carry the same function with
# near certainty; the sign-off's equivalence proof of the final netlist is what settles it.
class Simulation:
    def __init__(self, netlist, functions, words, seed):
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.full = (1 << words) - 1
        self.seed = seed
        self.values = {"CONST0": 0, "CONST1": self.full}
        self.compiled = {}

    def leaf(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        generator = random.Random(digest)
        return generator.getrandbits(self.words)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                sys.exit(f"eco_netlist: the net {current} has no driver")
            name, bit = driver
            if name == "PORT":
                self.values[current] = self.leaf(f"port:{bit}")
                stack.pop()
                continue
            master = self.netlist.pins[name][0]
            kind = cell_kind(master)
            function = self.functions.get(master, {}).get(bit)
            if kind in TIES:
                self.values[current] = self.values[TIES[kind]]
                stack.pop()
                continue
            if kind in FLOPS or kind in ("DLL", "ICG") or not function or function in ("IQ", "IQN"):
                self.values[current] = self.leaf(f"pin:{name}/{bit}")
                stack.pop()
                continue
            inputs = self.netlist.inputs(name)
            missing = [value for value in inputs.values() if value not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, bit)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            words = {pin: self.values[value] for pin, value in inputs.items()}
            self.values[current] = self.compiled[key](words, self.full)
            stack.pop()
        return self.values[net]


# PROOF
# Sinks whose words agree are compared in one miter of both netlists, whose outputs are the XOR of each
# pair. The logic optimizer's equivalence sweep turns every pair that it proves equal into a constant 0;
# a pair that it leaves is taken as changed.
class Cover:
    def __init__(self, netlist, functions, prefix, lines, leaves, covers):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.lines = lines
        self.leaves = leaves
        self.covers = covers
        self.names = {"CONST0": "zero", "CONST1": "one"}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
        return self.leaves[key]

    def cover(self, master, bit, pins):
        key = (master, bit)
        if key not in self.covers:
            function = compile_function(self.functions[master][bit])
            rows = []
            for number in range(1 << len(pins)):
                words = {pin: (number >> index) & 1 for index, pin in enumerate(pins)}
                if function(words, 1):
                    rows.append("".join(str(words[pin]) for pin in pins) + " 1")
            self.covers[key] = rows
        return self.covers[key]

    def name(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            name, bit = self.netlist.driver[current]
            if name == "PORT":
                self.names[current] = self.leaf(f"port:{bit}")
                stack.pop()
                continue
            master = self.netlist.pins[name][0]
            kind = cell_kind(master)
            function = self.functions.get(master, {}).get(bit)
            if kind in TIES:
                self.names[current] = self.names[TIES[kind]]
                stack.pop()
                continue
            if kind in FLOPS or kind in ("DLL", "ICG") or not function or function in ("IQ", "IQN"):
                self.names[current] = self.leaf(f"pin:{name}/{bit}")
                stack.pop()
                continue
            inputs = self.netlist.inputs(name)
            missing = [value for value in inputs.values() if value not in self.names]
            if missing:
                stack.extend(missing)
                continue
            pins = sorted(inputs)
            output = f"{self.prefix}{len(self.names)}"
            self.lines.append(".names " + " ".join(self.names[inputs[pin]] for pin in pins) + f" {output}")
            self.lines.extend(self.cover(master, bit, pins))
            self.names[current] = output
            stack.pop()
        return self.names[net]


def prove_equal(released, patched, functions, pairs, folder):
    """For each (patched net, released net) pair, whether the equivalence sweep proves them equal."""
    lines = [".names zero", ".names one", "1"]
    leaves = {}
    covers = {}
    old = Cover(released, functions, "r", lines, leaves, covers)
    new = Cover(patched, functions, "p", lines, leaves, covers)
    outputs = []
    for index, (patched_net, released_net) in enumerate(pairs):
        outputs.append(f"d{index}")
        lines.append(f".names {new.name(patched_net)} {old.name(released_net)} d{index}")
        lines.extend(["10 1", "01 1"])
    header = [".model eco_miter", ".inputs " + " ".join(leaves.values()), ".outputs " + " ".join(outputs)]
    miter = f"{folder}/eco_miter.blif"
    swept = f"{folder}/eco_miter_swept.blif"
    with open(miter, "w") as handle:
        handle.write("\n".join(header + lines + [".end"]) + "\n")
    result = subprocess.run(EQUIVALENCE_SWEEP + ["-c", f"read_blif {miter}; strash; fraig -C 100000; write_blif {swept}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_netlist: the equivalence sweep failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    text = open(swept).read()
    zero = set()
    # An output proved 0 is a cover with no rows, or one whose only row gives 0.
    for match in re.finditer(r"^\.names ([^\n]*)\n((?:[01-]* ?[01]\n)*)", text, re.M):
        names = match.group(1).split()
        rows = match.group(2).split("\n")[:-1]
        if len(names) == 1 and names[0].startswith("d") and all(row.strip().endswith("0") for row in rows):
            zero.add(names[0])
    return [f"d{index}" in zero for index in range(len(pairs))]


def tcl_value(value):
    """A dict, list or string as a Tcl value in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        sys.exit(f"eco_netlist: the name {text} cannot be written in braces")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released top's routed netlist")
    parser.add_argument("--patched", required=True, help="the synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--words", type=int, default=8192, help="random patterns per net")
    parser.add_argument("--work", required=True, help="folder for the miter")
    parser.add_argument("--out", required=True, help="the change, as a Tcl dict")
    args = parser.parse_args()

    directions, functions = read_liberty(args.liberty)
    released = Netlist(args.released)
    released.index(directions)
    patched = Netlist(args.patched)
    patched.index(directions)
    root = released_roots(released)
    old = Simulation(released, functions, args.words, 1)
    new = Simulation(patched, functions, args.words, 1)

    # Released nets by their words, the first net of a function named for it. A constant or a word with
    # fewer than eight ones or zeros is too weak to match on.
    by_value = {}
    for net in sorted(released.driver, key=lambda name: (released.driver[name][0] != "PORT", name)):
        if released.driver[net][0] != "PORT" and cell_kind(released.pins[released.driver[net][0]][0]) in PHYSICAL:
            continue
        value = old.value(net)
        by_value.setdefault(value, root(net))

    def strong(value):
        ones = bin(value).count("1")
        return 8 <= ones <= args.words - 8

    def leaf_match(net):
        """The released net of a port or of a kept register's or macro's output, else None."""
        driver = patched.driver.get(net)
        if driver[0] == "PORT":
            return net if net in released.ports else None
        name, bit = driver
        master = patched.pins[name][0]
        if cell_kind(master) in TIES:
            return TIES[cell_kind(master)]
        if cell_kind(master) in FLOPS or not re.search(r"_ASAP7_75t_", master):
            if name in released.pins and bit in released.pins[name][1]:
                return root(released.pins[name][1][bit])
            return None
        return False

    def candidate(net):
        """The released net or constant with the same words, to be proved."""
        value = new.value(net)
        if value == 0:
            return "CONST0"
        if value == new.full:
            return "CONST1"
        return by_value.get(value) if strong(value) else None

    proven = {}

    def match(net):
        found = leaf_match(net)
        if found is not False:
            return found
        return proven.get(net)

    # SINKS
    # A register, macro pin or output port whose input function differs from the released one is
    # reconnected; a register that the released netlist lacks is new.
    rewired = []
    new_flops = []
    agreeing = []
    for name, (master, pins, pin_directions) in patched.pins.items():
        kind = cell_kind(master)
        if not (kind in FLOPS or not re.search(r"_ASAP7_75t_", master)):
            continue
        if name not in released.pins:
            if kind not in FLOPS:
                sys.exit(f"eco_netlist: the patched netlist adds the macro {name}")
            new_flops.append(name)
            continue
        for pin, net in patched.inputs(name).items():
            released_net = released.pins[name][1].get(pin)
            if released_net is None:
                sys.exit(f"eco_netlist: {name}/{pin} is not connected in the released netlist")
            if pin == "CLK":
                if root(match(net) or "") != root(released_net):
                    sys.exit(f"eco_netlist: the clock of {name} changes")
                continue
            if new.value(net) != old.value(released_net):
                rewired.append((name, pin, net))
            else:
                agreeing.append((name, pin, net, released_net))
    proved = prove_equal(released, patched, functions, [(net, released_net) for name, pin, net, released_net in agreeing],
                         args.work)
    unproved = [(name, pin, net) for (name, pin, net, released_net), equal in zip(agreeing, proved) if not equal]
    rewired.extend(unproved)
    print(f"ECO sinks compared {len(agreeing) + len(rewired) - len(unproved)}, differing in words {len(rewired) - len(unproved)}, "
          f"proved equal {sum(proved)}, not proved {len(unproved)}")
    # The scan outputs are tied low in synthesis and driven by the chains in the layout.
    for port, direction in patched.ports.items():
        if direction == "output" and not port.startswith("scan_out") and new.value(port) != old.value(port):
            sys.exit(f"eco_netlist: the output port {port} changes its function; the change handles registers only")
    removed_flops = [name for name, (master, pins, d) in released.pins.items()
                     if cell_kind(master) in FLOPS and name not in patched.pins]
    if removed_flops:
        sys.exit(f"eco_netlist: the change removes registers: {' '.join(removed_flops[:10])}")

    # MATCHES IN THE CONES
    # Every gate output in the cones of the reconnected pins and new registers whose words equal a
    # released net or a constant is proved equal before the copy stops there.
    cone_nets = []
    seen = set()
    pending = [net for name, pin, net in rewired] + [patched.pins[name][1]["D"] for name in new_flops]
    while pending:
        current = pending.pop()
        if current in seen or current in CONSTANTS.values():
            continue
        seen.add(current)
        if leaf_match(current) is not False:
            continue
        cone_nets.append(current)
        pending.extend(patched.inputs(patched.driver[current][0]).values())
    pairs = [(net, candidate(net)) for net in cone_nets if candidate(net) is not None]
    proved = prove_equal(released, patched, functions, pairs, args.work)
    proven = {net: released_net for (net, released_net), equal in zip(pairs, proved) if equal}
    print(f"ECO cone nets {len(cone_nets)}, candidates {len(pairs)}, proved {len(proven)}")

    # NEW LOGIC
    # The gates behind each reconnected pin and new register, back to nets whose function the released
    # netlist already has.
    new_cells = {}
    new_nets = {}

    # A port net holds only its port buffer, so new loads of an input take the buffer's output.
    port_buffer = {}
    for port, direction in released.ports.items():
        loads = [name for name, pin in released.loads.get(port, []) if name != "PORT"]
        if direction == "input" and len(loads) == 1 and cell_kind(released.pins[loads[0]][0]) in BUFFERS:
            port_buffer[port] = released.outputs(loads[0])["Y"]

    def net_name(net):
        if name_of_flop(net):
            return {"new": new_nets.setdefault(net, f"{args.prefix}_net_{len(new_nets)}")}
        matched = match(net)
        if matched is not None:
            return {"released": port_buffer.get(matched, matched)}
        return {"new": new_nets.setdefault(net, f"{args.prefix}_net_{len(new_nets)}")}

    def name_of_flop(net):
        driver = patched.driver.get(net)
        return driver is not None and driver[0] in new_flop_set

    new_flop_set = set(new_flops)

    def add_cone(net):
        pending = [net]
        while pending:
            current = pending.pop()
            driver = patched.driver.get(current)
            if driver[0] == "PORT" or driver[0] in new_flop_set or driver[0] in new_cells:
                continue
            if match(current) is not None:
                continue
            name = driver[0]
            master = patched.pins[name][0]
            kind = cell_kind(master)
            if kind in FLOPS or not re.search(r"_ASAP7_75t_", master):
                sys.exit(f"eco_netlist: the output {current} of {name} has no released match")
            cell = f"{args.prefix}_{len(new_cells)}"
            new_cells[name] = {"name": cell, "master": master,
                               "pins": {pin: net_name(value) for pin, value in patched.pins[name][1].items()}}
            pending.extend(patched.inputs(name).values())

    for name, pin, net in rewired:
        add_cone(net)
    flops = []
    for name in new_flops:
        master, pins, pin_directions = patched.pins[name]
        clock = match(pins["CLK"])
        if clock is None or clock.startswith("CONST"):
            sys.exit(f"eco_netlist: the clock of the new register {name} matches no released net")
        flops.append({"name": name, "master": master, "clock": root(clock),
                      "pins": {pin: net_name(net) for pin, net in pins.items() if pin != "CLK"}})
        add_cone(pins["D"])

    # Registers of each clock root, for the new registers' taps on the tree.
    leaves = collections.defaultdict(list)
    for name, (master, pins, d) in released.pins.items():
        if cell_kind(master) in FLOPS and "CLK" in pins:
            leaves[root(pins["CLK"])].append(name)

    change = {
        "new_cells": list(new_cells.values()),
        "new_flops": flops,
        "rewired": [{"instance": name, "pin": pin, "net": net_name(net)} for name, pin, net in rewired],
        "leaves": leaves,
    }
    with open(args.out, "w") as handle:
        handle.write("set change " + tcl_value(change) + "\n")

    kinds = collections.Counter(cell_kind(cell["master"]) for cell in new_cells.values())
    print(f"ECO registers new {len(flops)} reconnected {len(set(name for name, pin, net in rewired))}")
    print(f"ECO cells new {len(new_cells)} registers {len(flops)} total {len(new_cells) + len(flops)}")
    print("ECO kinds " + " ".join(f"{kind}:{count}" for kind, count in sorted(kinds.items())))
    for name, pin, net in rewired:
        print(f"ECO reconnect {name}/{pin}")
    for flop in flops:
        print(f"ECO register {flop['name']} on {flop['clock']}")


main()
