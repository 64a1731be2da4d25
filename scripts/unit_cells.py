#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

# UNITS
# Hierarchy prefixes, indices removed; the longest one that fits a cell wins.
UNITS = [
    ("host request stage", ["u_host_input"]),
    ("back-invalidate acknowledge", ["u_bi_ack"]),
    ("device request stage", ["u_dev_input"]),
    ("error responses", ["u_host_fault", "u_dev_fault"]),
    ("in-flight table", ["u_inflight"]),
    ("lookup queues", ["g_queue.u_queue"]),
    ("slice links", ["g_link.u_link"]),
    ("response landing", ["g_landing.u_host", "g_landing.u_dev", "g_landing.u_bi"]),
    ("response merge", ["u_host_merge", "u_dev_merge", "u_bi_merge"]),
    ("spill queue", ["u_meta.u_spill", "u_spill_ram"]),
    ("refetch queue", ["u_meta.u_refetch", "u_refetch_ram"]),
    ("metadata control", ["u_meta"]),
    ("BIST controller", ["u_bist"]),
    ("registers and APB crossing", ["u_apb_regs", "u_core_regs"]),
    ("run control", ["u_ctrl"]),
    ("reset synchronizers", ["u_rst_core", "u_rst_core_apb", "u_rst_apb", "u_rst_apb_core"]),
]
TOP = "top level"
KINDS = ["registers", "combinational", "inverters", "buffers", "ties"]
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "H", "L", "GCLK"}
DECLARATIONS = ("input", "output", "inout", "wire")


class Unreadable(Exception):
    pass


# NETLIST
def statements(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = 0
    line = 1
    for token in re.finditer(r"\\\S*|;", text):
        if token.group() != ";":
            continue
        statement = text[start:token.start()]
        leading = statement[:len(statement) - len(statement.lstrip())]
        yield line + leading.count("\n"), statement
        line += statement.count("\n")
        start = token.end()
    rest = text[start:]
    for word in rest.split():
        if word != "endmodule":
            where = line + rest[:rest.index(word)].count("\n")
            raise Unreadable(f"{path}:{where}: '{word[:40]}' is not a statement")
    if "endmodule" not in rest.split():
        raise Unreadable(f"{path}:{line}: no endmodule after the last statement")
    yield line, "endmodule"


INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?")


def read_netlist(path, top):
    cells = []
    module = None
    for line, statement in statements(path):
        body = statement.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            module = None if module == top else module
        if not body:
            continue
        if body.startswith("module"):
            name = body.split()[1].split("(")[0]
            if module is not None or name != top:
                raise Unreadable(f"{path}:{line}: module {name}, where only {top} is expected")
            module = name
            continue
        if module is None:
            raise Unreadable(f"{path}:{line}: statement outside module {top}")
        if body.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(body)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read '{' '.join(body.split())[:60]}'")
        kind, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = PIN.findall(pins)
        if PIN.sub("", pins).replace(",", "").strip():
            raise Unreadable(f"{path}:{line}: cannot read the pins of {name}")
        for pin, value in connections:
            if NET.sub("", value).strip(" \n{},"):
                raise Unreadable(f"{path}:{line}: cannot read pin {pin} of {name}")
        nets = {pin: [net.replace(" ", "") for net in NET.findall(value)] for pin, value in connections}
        cells.append((kind, name, nets))
    if not cells:
        raise Unreadable(f"{path}: no cells in module {top}")
    return cells


# ATTRIBUTION
def hierarchy(name):
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    return ".".join(parts[:-1])


def unit_of(name):
    path = hierarchy(name)
    if not path:
        return TOP
    best = None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if (path == prefix or path.startswith(prefix + ".")) and (best is None or len(prefix) > len(best[1])):
                best = (unit, prefix)
    return best[0] if best else None


def kind_of(kind, blocks, macros):
    if kind in blocks:
        return "block"
    if any(fnmatch.fnmatchcase(kind, pattern) for pattern in macros):
        return "macro"
    if not KIT_CELL.match(kind):
        return None
    if kind.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if kind.startswith("TIE"):
        return "ties"
    if kind.startswith("INV"):
        return "inverters"
    if kind.startswith(("BUF", "HB")):
        return "buffers"
    return "combinational"


# TOP LEVEL BY CONNECTION
# Top-level cells are grouped by the units that their outputs reach, through
# other top-level gates, and by those that feed them.
def connections(cells, units, kinds):
    drivers = {}
    readers = collections.defaultdict(list)
    for index, (kind, name, nets) in enumerate(cells):
        for pin, names in nets.items():
            for net in names:
                if kinds[index] in ("block", "macro"):
                    readers[net].append(index)
                    drivers.setdefault(net, index)
                elif pin in OUTPUT_PINS:
                    drivers[net] = index
                else:
                    readers[net].append(index)

    def label(index):
        if kinds[index] == "block":
            return "slices"
        return units[index]

    def passes(index):
        return units[index] == TOP and kinds[index] not in ("registers", "block", "macro")

    sys.setrecursionlimit(max(10000, 4 * len(cells)))
    ahead = {}
    behind = {}

    def forward(index):
        if index not in ahead:
            reached = set()
            for pin, names in cells[index][2].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in names:
                    targets = [reader for reader in readers.get(net, []) if reader != index]
                    if not targets:
                        reached.add("ports")
                    for reader in targets:
                        reached |= forward(reader) if passes(reader) else {label(reader)}
            ahead[index] = reached
        return ahead[index]

    def backward(index):
        if index not in behind:
            reached = set()
            for pin, names in cells[index][2].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in names:
                    source = drivers.get(net)
                    if source is None or source == index:
                        reached.add("ports")
                    else:
                        reached |= backward(source) if passes(source) else {label(source)}
            behind[index] = reached
        return behind[index]

    groups = collections.Counter()
    for index in range(len(cells)):
        if units[index] != TOP or kinds[index] in ("block", "macro"):
            continue
        if kinds[index] == "registers":
            groups[("registers", "")] += 1
        else:
            groups[(", ".join(sorted(forward(index))), ", ".join(sorted(backward(index))))] += 1
    return groups


# CHECKS
def same_cells(netlist, twin):
    faults = []
    kinds = collections.Counter(kind for kind, _, _ in netlist)
    twin_kinds = collections.Counter(kind for kind, _, _ in twin)
    for kind in sorted(set(kinds) | set(twin_kinds)):
        if kinds[kind] != twin_kinds[kind]:
            faults.append(f"{kind}: {kinds[kind]} in the netlist, {twin_kinds[kind]} in the named netlist")
    registers = {name for kind, name, _ in netlist if kind.startswith(("DFF", "SDF", "DHL", "DLL"))}
    twin_registers = {name for kind, name, _ in twin if kind.startswith(("DFF", "SDF", "DHL", "DLL"))}
    for name in sorted(registers ^ twin_registers)[:10]:
        faults.append(f"register {name} is in only one of the two netlists")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path, help="netlist that the size check reads")
    parser.add_argument("--names", required=True, type=Path, help="the same build with hierarchy names")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="hard block, not counted")
    parser.add_argument("--macro", action="append", default=[], help="macro cell pattern, not counted")
    parser.add_argument("--smallest-group", type=int, default=40, help="smallest top-level group shown alone")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist, args.top)
        twin = read_netlist(args.names, args.top)
    except Unreadable as error:
        print(f"UNREADABLE {error}")
        return 2

    faults = same_cells(netlist, twin)
    if faults:
        for fault in faults:
            print(f"FAIL twin: {fault}")
        print(f"UNIT CELLS FAIL: {args.names} is not the build of {args.netlist}")
        return 1

    kinds = [kind_of(kind, args.block, args.macro) for kind, _, _ in twin]
    units = [unit_of(name) for _, name, _ in twin]

    # A netlist without gate names would put every gate at the top level.
    if not any(hierarchy(name) for (_, name, _), kind in zip(twin, kinds)
               if kind not in ("registers", "block", "macro")):
        print(f"UNIT CELLS FAIL: {args.names} names no gate by its module")
        return 1
    faults = [f"{name} ({kind}): no unit for {hierarchy(name)}" for (kind, name, _), unit in zip(twin, units)
              if unit is None]
    faults += [f"{name}: cell {kind} is neither a kit cell, a block nor a macro" for (kind, name, _), category
               in zip(twin, kinds) if category is None]
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        print(f"UNIT CELLS FAIL: {len(faults)} cells not attributed")
        return 1

    # TABLE BY UNIT
    table = collections.defaultdict(collections.Counter)
    macros = collections.Counter()
    blocks = 0
    for kind, unit in zip(kinds, units):
        if kind == "block":
            blocks += 1
        elif kind == "macro":
            macros[unit] += 1
        else:
            table[unit][kind] += 1
    order = [unit for unit, _ in UNITS] + [TOP]
    width = max(len(unit) for unit in order) + 2
    print(f"{'unit':<{width}}{'cells':>8}" + "".join(f"{kind:>15}" for kind in KINDS) + f"{'macros':>8}")
    total = collections.Counter()
    for unit in order:
        counts = table[unit]
        total.update(counts)
        print(f"{unit:<{width}}{sum(counts.values()):>8}" + "".join(f"{counts[kind]:>15}" for kind in KINDS)
              + f"{macros[unit]:>8}")
    print(f"{'total':<{width}}{sum(total.values()):>8}" + "".join(f"{total[kind]:>15}" for kind in KINDS)
          + f"{sum(macros.values()):>8}")

    # TOP LEVEL
    groups = connections(twin, units, kinds)
    print()
    print(f"{TOP} by the units that its gates feed and that feed them")
    other = 0
    for (ahead, behind), count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        if count < args.smallest_group:
            other += count
        elif ahead == "registers":
            print(f"{count:>8}  registers")
        else:
            print(f"{count:>8}  to {ahead}; from {behind or 'no unit'}")
    if other:
        print(f"{other:>8}  to other sets of units, each under {args.smallest_group} cells")

    # The kit's flops have only an inverted output.
    registers = {net for (kind, _, nets), category in zip(twin, kinds) if category == "registers"
                 for net in nets.get("QN", [])}
    inverted = sum(1 for (kind, _, nets), category in zip(twin, kinds) if category == "inverters"
                   and set(nets.get("A", [])) & registers)

    logic = sum(total.values()) - total["buffers"] - total["ties"]
    print()
    print(f"inverters on a register output: {inverted}")
    print(f"hard blocks not counted: {blocks}")
    print(f"macros not counted: {sum(macros.values())}")
    print(f"UNIT CELLS PASS: {sum(total.values())} cells of {args.top} attributed, {logic} buffers and ties aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
