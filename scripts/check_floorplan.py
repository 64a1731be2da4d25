#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import Unreadable, read_def, read_lef, transform  # noqa: E402

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02  # absolute, at any stage from the floorplan to detailed placement
ASPECT = {"snoop_slice": 2.0, "snoop_filter": 1.0 / 1.3}  # height over width
ASPECT_TOLERANCE = 0.01  # relative
CHANNEL_MAX_UM = 12.0
CHAINS = {"snoop_slice": 12, "snoop_filter": 12}
CHAIN_MAX_FLOPS = 500
CHAIN_SPREAD = 0.10  # the longest chain at most 10% longer than the shortest
TOP_LAYER = {"snoop_slice": 6, "snoop_filter": 7}
SUPPLY_LAYERS = {"snoop_slice": {6}, "snoop_filter": {8, 9}}  # layers the grid must reach
SUPPLY_TOP_LAYER = {"snoop_slice": 6, "snoop_filter": 9}
SLVT_SHARE = 0.32
EDGE_TOLERANCE_UM = 1.0  # macros and slices against a core edge
PIN_EDGE_UM = 0.01  # a pin shape touches its die edge
SOUTH_ORDER = ["meta_req_", "host_req_", "meta_rsp_", "host_rsp_", "host_bi_", "dev_req_", "dev_rsp_"]
WEST_PORTS = r"apb_.*|clk|pclk|rst_n|presetn|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
TOP_SLICE_CHAINS = 4 * 12
UNCHAINED_FLOPS = {"snoop_slice": None, "snoop_filter": r"u_rst_\w+[./].*"}  # reset synchronizers only
SPARE_GROUPS = {"snoop_slice": 0, "snoop_filter": 30}
SPARE_KINDS = {  # kind in the cell name: master, cells in a group
    "inv": ("INVx2_ASAP7_75t_R", 2),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 1),
    "ao32": ("AO32x1_ASAP7_75t_R", 1),
    "ao22": ("AO22x1_ASAP7_75t_R", 1),
    "xor2": ("XOR2x1_ASAP7_75t_R", 1),
    "buf": ("BUFx2_ASAP7_75t_R", 2),
    "flop": ("SDFHx1_ASAP7_75t_R", 1),
}
SPARE_TIE = "TIELOx1_ASAP7_75t_R"
SPARE_REACH_UM = 30.0  # every top register to the centre of some group, in a straight line
GATE_REACH_UM = 30.0  # a clock gate to the mean origin of its registers, Manhattan

FLOP = re.compile(r"(S?DFF|SDF)")
SCAN_FLOP = re.compile(r"SDF")
LOCKUP = re.compile(r"DLL\w*")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"spare_")
SPARE_NAME = re.compile(r"spare_g(\d\d)_(?:([a-z0-9]+)_\d+|tie)")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
CLOCKED = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")  # masters whose CLK pin ends a gated clock


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, detail):
        self.results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# FLOW SETTINGS

def setting(path, pattern, what):
    """The one match of pattern in a settings file; none or several is a fault of the settings."""
    if not Path(path).is_file():
        raise Unreadable(f"settings file {path} is missing")
    found = re.findall(pattern, Path(path).read_text(), re.M)
    if len(found) != 1:
        raise Unreadable(f"{path}: {what} is set {len(found)} times, not once")
    return found[0]


def check_settings(report, level, flow_mk, floorplan_tcl):
    for key in ("LAYERS", "CLOCK_LAYERS"):
        low, high = setting(flow_mk, rf"^{level}_{key}\s*=\s*M(\d+)-M(\d+)\s*$", f"{level}_{key}")
        report.item(f"settings/{key.lower()}", int(high) <= TOP_LAYER[level],
                    f"{level}_{key} = M{low}-M{high}, top layer M{TOP_LAYER[level]}")
    halo = float(setting(floorplan_tcl, r"^\s*set\s+row_halo\s+([\d.]+)\s*$", "row_halo"))
    report.item("settings/halo", halo > 0, f"macro halo {halo} um")
    if level == "snoop_slice":
        utilization = float(setting(floorplan_tcl, r"^\s*set\s+utilization\s+([\d.]+)\s*$", "utilization"))
        report.item("settings/utilization", abs(utilization - UTILIZATION) < 1e-9,
                    f"floorplan utilization {utilization}, target {UTILIZATION}")
    else:
        channel = float(setting(floorplan_tcl, r"^\s*set\s+channel\s+([\d.]+)\s*$", "channel"))
        report.item("settings/channel", channel <= CHANNEL_MAX_UM, f"floorplan channel {channel} um, at most {CHANNEL_MAX_UM}")
        aspect = float(setting(floorplan_tcl, r"^\s*set\s+aspect\s+([\d.]+)\s*$", "aspect"))
        report.item("settings/aspect", abs(aspect * ASPECT[level] - 1) < 1e-9, f"floorplan aspect {aspect}, target 1.3")
    return halo


# GEOMETRY

def box_of(component, master):
    width, height = (master.height, master.width) if component.orient in ("E", "W", "FE", "FW") else (master.width, master.height)
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def core_of(design, sites):
    boxes = []
    for row in design.rows:
        if row.site not in sites:
            raise Unreadable(f"site {row.site} of {row.name} is in no LEF")
        width, height = sites[row.site]
        step_x = row.step_x or width
        boxes.append((row.x, row.y, row.x + row.count_x * step_x, row.y + row.count_y * (row.step_y or height)))
    if not boxes:
        raise Unreadable("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)), boxes


def edge_of(shapes, die):
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        gaps = {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}
        edges |= {edge for edge, gap in gaps.items() if gap <= PIN_EDGE_UM}
    return edges


# CHECKS

def check_outline(report, level, design, masters, sites, macros):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width
    report.item("outline/aspect", abs(ratio / ASPECT[level] - 1) <= ASPECT_TOLERANCE,
                f"die {width:.2f} x {height:.2f} um, height/width {ratio:.4f}, target {ASPECT[level]:.4f} within {ASPECT_TOLERANCE:.0%}")
    core, _ = core_of(design, sites)
    if level != "snoop_slice":
        return core
    area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if component.master.startswith(("FILLER", "DECAP")):
            continue
        area += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    report.item("outline/utilization", abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"cells, taps and macros {area:.0f} um2 over a core of {core_area:.0f} um2: {share:.1%}, "
                f"target {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%}")
    return core


def check_halos(report, design, masters, sites, macros, halo):
    _, rows = core_of(design, sites)
    keepouts = {name: grown(box, halo - 0.001) for name, box in macros.items()}
    rows_in = sorted({f"{row_box} under {name}" for row_box in rows for name, keep in keepouts.items() if overlap(row_box, keep)})
    report.item("halo/rows", not rows_in, f"{len(rows_in)} rows reach into a {halo} um halo" + (f", first {rows_in[0]}" if rows_in else ""))
    cells_in = []
    for component in design.components.values():
        master = masters[component.master]
        if component.name in macros or component.status == "UNPLACED" or master.kind.startswith("BLOCK"):
            continue
        cell = box_of(component, master)
        cells_in += [f"{component.name} in the halo of {name}" for name, keep in keepouts.items() if overlap(cell, keep)]
    report.item("halo/cells", not cells_in, f"{len(cells_in)} cells lie in a macro halo" + (f", first {cells_in[0]}" if cells_in else ""))


def signal_pins(design):
    return {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND") and not pin.special}


def check_pins(report, level, design):
    pins = signal_pins(design)
    unplaced = sorted(name for name, pin in pins.items() if not pin.shapes)
    report.item("pins/placed", not unplaced, f"{len(unplaced)} of {len(pins)} signal pins have no shape" + (f", first {unplaced[0]}" if unplaced else ""))
    edges = {name: edge_of(pin.shapes, design.die) for name, pin in pins.items() if pin.shapes}
    if level == "snoop_slice":
        wrong = sorted(name for name, sides in edges.items() if sides != {"south"})
        report.item("pins/edges", not wrong, f"{len(wrong)} of {len(edges)} pins off the south edge" + (f", first {wrong[0]} on {sorted(edges[wrong[0]])}" if wrong else ""))
        return
    west = [name for name in edges if re.fullmatch(WEST_PORTS, name)]
    groups = {prefix: [name for name in edges if name.startswith(prefix)] for prefix in SOUTH_ORDER}
    loose = sorted(set(edges) - set(west) - {name for names in groups.values() for name in names})
    report.item("pins/assigned", not loose, f"{len(loose)} pins belong to no interface of a stated edge" + (f", first {loose[0]}" if loose else ""))
    wrong = sorted(name for name in west if edges[name] != {"west"})
    report.item("pins/west", bool(west) and not wrong, f"{len(west)} APB, clock, reset and test pins, {len(wrong)} off the west edge" + (f", first {wrong[0]}" if wrong else ""))
    wrong = sorted(name for names in groups.values() for name in names if edges[name] != {"south"})
    report.item("pins/south", not wrong, f"{len(wrong)} interface pins off the south edge" + (f", first {wrong[0]}" if wrong else ""))
    spans = []
    for prefix in SOUTH_ORDER:
        xs = [x for name in groups[prefix] for _, x0, _, x1, _ in pins[name].shapes for x in (x0, x1)]
        if not xs:
            report.item("pins/order", False, f"no pin of {prefix}")
            return
        spans.append((prefix, min(xs), max(xs)))
    crossed = [f"{one[0]} ends at {one[2]:.2f} after {two[0]} starts at {two[1]:.2f}" for one, two in zip(spans, spans[1:]) if one[2] >= two[1]]
    report.item("pins/order", not crossed, "west to east " + ", ".join(prefix for prefix, _, _ in spans) + ("; " + crossed[0] if crossed else ""))


def check_released_pins(report, design, table):
    released = {}
    for number, line in enumerate(open(table), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{table}:{number}: {len(fields)} fields, not 6")
        name, layer, *numbers = fields
        x, y, width, height = map(float, numbers)
        released[name] = (layer, x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    if not released:
        raise Unreadable(f"{table} holds no pin")

    pins = signal_pins(design)
    faults = [f"{name} is not a port" for name in sorted(set(released) - set(pins))]
    faults += [f"{name} has no released place" for name in sorted(set(pins) - set(released))]
    for name in sorted(set(pins) & set(released)):
        shapes = pins[name].shapes
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes")
        elif shapes[0][0] != released[name][0] or any(abs(a - b) > 0.0005 for a, b in zip(shapes[0][1:], released[name][1:])):
            faults.append(f"{name} on {shapes[0][0]} at {tuple(round(v, 3) for v in shapes[0][1:])}, "
                          f"released on {released[name][0]} at {tuple(round(v, 3) for v in released[name][1:])}")
    report.item("pins/released", not faults, f"{len(faults)} of {len(released)} released signal pins moved, missing "
                f"or new{first(faults)}")


def check_released_macros(report, design, masters, table):
    released = {}
    for number, line in enumerate(open(table), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise Unreadable(f"{table}:{number}: {len(fields)} fields, not 5")
        name, master, x, y, orient = fields
        if name in released:
            raise Unreadable(f"{table}:{number}: {name} is listed twice")
        released[name] = (master, float(x), float(y), orient)
    if not released:
        raise Unreadable(f"{table} holds no macro")

    blocks = {name: c for name, c in design.components.items() if masters[c.master].kind.startswith("BLOCK")}
    faults = [f"{name} is missing" for name in sorted(released.keys() - blocks.keys())]
    faults += [f"{name} ({blocks[name].master}) is new" for name in sorted(blocks.keys() - released.keys())]
    for name in sorted(released.keys() & blocks.keys()):
        component, (master, x, y, orient) = blocks[name], released[name]
        if component.status not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {component.status}")
        elif (component.master, component.orient) != (master, orient) or abs(component.x - x) > 0.0005 or abs(component.y - y) > 0.0005:
            faults.append(f"{name} is {component.master} at ({component.x:.3f}, {component.y:.3f}) {component.orient}, "
                          f"released as {master} at ({x:.3f}, {y:.3f}) {orient}")
    report.item("macros/released", not faults, f"{len(faults)} of {len(released)} released macros and blocks moved, turned, "
                f"missing or new{first(faults)}")


def pin_side(master, orient):
    """The side of the placed macro that its signal pins lie on."""
    xs, ys = [], []
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin.rects:
            for x, y in ((x0, y0), (x1, y1)):
                px, py = transform(orient, x, y, master.width, master.height)
                xs.append(px)
                ys.append(py)
    if not xs:
        raise Unreadable(f"{master.name} has no signal pin shapes")
    width, height = (master.height, master.width) if orient in ("E", "W", "FE", "FW") else (master.width, master.height)
    gaps = {"west": max(xs), "east": width - min(xs), "south": max(ys), "north": height - min(ys)}
    return min(gaps, key=gaps.get)


def check_slice_macros(report, design, masters, core):
    tags = {name: c for name, c in design.components.items() if c.master == "fakeram_256x64"}
    plru = {name: c for name, c in design.components.items() if c.master == "fakeram7_64x28"}
    report.item("macros/count", len(tags) == 4 and len(plru) == 1, f"{len(tags)} tag macros and {len(plru)} PLRU macro")
    if len(tags) != 4 or len(plru) != 1:
        return
    middle = (design.die[0] + design.die[2]) / 2
    boxes = {name: box_of(c, masters[c.master]) for name, c in tags.items()}
    west = [name for name, box in boxes.items() if (box[0] + box[2]) / 2 < middle]
    east = [name for name in boxes if name not in west]
    report.item("macros/columns", len(west) == 2 and len(east) == 2,
                f"{len(west)} tag macros in the west column, {len(east)} in the east")
    faults = []
    for name in west:
        if tags[name].orient not in ("FN", "FS"):
            faults.append(f"{name} in the west column is not mirrored ({tags[name].orient})")
        if boxes[name][0] - core[0] > EDGE_TOLERANCE_UM:
            faults.append(f"{name} stands {boxes[name][0] - core[0]:.2f} um off the west core edge")
        if pin_side(masters["fakeram_256x64"], tags[name].orient) != "east":
            faults.append(f"{name} has its pins away from the spine")
    for name in east:
        if tags[name].orient not in ("N", "S"):
            faults.append(f"{name} in the east column is mirrored ({tags[name].orient})")
        if core[2] - boxes[name][2] > EDGE_TOLERANCE_UM:
            faults.append(f"{name} stands {core[2] - boxes[name][2]:.2f} um off the east core edge")
        if pin_side(masters["fakeram_256x64"], tags[name].orient) != "west":
            faults.append(f"{name} has its pins away from the spine")
    report.item("macros/orientation", not faults, faults[0] if faults else "west column mirrored, every tag macro's pins face the spine")
    (name, component), = plru.items()
    box = box_of(component, masters[component.master])
    spine = (max(boxes[one][2] for one in west), min(boxes[one][0] for one in east))
    report.item("macros/spine", spine[0] <= box[0] and box[2] <= spine[1],
                f"{name} spans x {box[0]:.2f} to {box[2]:.2f}, the spine {spine[0]:.2f} to {spine[1]:.2f}")
    gaps = [core[3] - max(boxes[name][3] for name in column) for column in (west, east)]
    report.item("macros/north", max(gaps) <= EDGE_TOLERANCE_UM,
                f"tag columns end at most {max(gaps):.2f} um below the north core edge")


def check_top_slices(report, design, masters, core):
    placed = {name: design.components.get(name) for name in SLICES}
    missing = [name for name, c in placed.items() if c is None or c.master != "snoop_slice" or c.status == "UNPLACED"]
    report.item("slices/placed", not missing, f"{len(SLICES) - len(missing)} of {len(SLICES)} slices placed")
    if missing:
        return
    boxes = [box_of(placed[name], masters["snoop_slice"]) for name in SLICES]
    order = all(one[2] <= two[0] for one, two in zip(boxes, boxes[1:]))
    report.item("slices/order", order, "u_slice0 to u_slice3 west to east without overlap")
    gaps = [two[0] - one[2] for one, two in zip(boxes, boxes[1:])]
    report.item("slices/channels", all(0 <= gap <= CHANNEL_MAX_UM for gap in gaps),
                "channels " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, at most {CHANNEL_MAX_UM}")
    row = max(abs(box[3] - core[3]) for box in boxes)
    report.item("slices/north", row <= EDGE_TOLERANCE_UM, f"slices end at most {row:.2f} um from the north core edge")
    faults = [f"{name} is {placed[name].orient}" for name in SLICES if placed[name].orient != placed[SLICES[0]].orient]
    report.item("slices/orientation", not faults, faults[0] if faults else f"every slice {placed[SLICES[0]].orient}")


# SCAN

class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of, self.loads = {}, {}
        for net in design.nets.values():
            for owner, pin in net.connections:
                self.net_of[(owner, pin)] = net.name
                if owner == "PIN":
                    continue
                master = masters[design.components[owner].master]
                if pin not in master.pins:
                    raise Unreadable(f"net {net.name}: {master.name} has no pin {pin}")
                if master.pins[pin].direction == "INPUT":
                    self.loads.setdefault(net.name, []).append((owner, pin))

    def single_input(self, name):
        """Buffers, inverters and delay cells: one signal input and one output."""
        pins = [pin.direction for pin in self.masters[name].pins.values() if pin.use not in ("POWER", "GROUND")]
        return not FLOP.match(name) and sorted(pins) == ["INPUT", "OUTPUT"]

    def master(self, owner):
        return self.design.components[owner].master

    def outputs(self, owner):
        master = self.masters[self.master(owner)]
        return [self.net_of[(owner, pin)] for pin, spec in master.pins.items()
                if spec.direction == "OUTPUT" and (owner, pin) in self.net_of]

    def next_stops(self, net, depth=200):
        """Scan inputs, block pins and scan-out ports that a net reaches, through buffers, inverters and lockup latches."""
        stops, seen, front = set(), {net}, [net]
        for _ in range(depth):
            ahead = []
            for name in front:
                for owner, pin in self.design.nets[name].connections:
                    if owner == "PIN" and re.fullmatch(r"scan_out\[\d+\]", pin):
                        stops.add(("PIN", pin))
                for owner, pin in self.loads.get(name, []):
                    master = self.master(owner)
                    if SCAN_FLOP.match(master) and pin == "SI":
                        stops.add((owner, pin))
                    elif self.masters[master].kind.startswith("BLOCK"):
                        if re.fullmatch(r"scan_in\[\d+\]", pin):
                            stops.add((owner, pin))
                    elif self.single_input(master) or (LOCKUP.match(master) and pin == "D"):
                        for out in self.outputs(owner):
                            if out not in seen:
                                seen.add(out)
                                ahead.append(out)
            front = ahead
        return stops


def trace_chain(netlist, index):
    """The scan flops of the chain from scan_in[index], in order, and where it ends."""
    start = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
    if start is None:
        return [], f"scan_in[{index}], which is on no net"
    flops, net = [], start
    while True:
        stops = netlist.next_stops(net)
        chain_stops = stops
        if len(chain_stops) != 1:
            return flops, f"{len(chain_stops)} ways on after {flops[-1] if flops else f'scan_in[{index}]'}"
        (owner, pin), = chain_stops
        if owner == "PIN":
            return flops, pin
        if pin != "SI":
            return flops, f"{owner}/{pin}"
        if owner in flops:
            return flops, f"a loop at {owner}"
        flops.append(owner)
        outputs = netlist.outputs(owner)
        if len(outputs) != 1:
            return flops, f"{owner} has {len(outputs)} outputs"
        net = outputs[0]


def check_scan(report, level, design, masters):
    netlist = Netlist(design, masters)
    lengths, faults, chained = [], [], set()
    for index in range(CHAINS[level]):
        flops, end = trace_chain(netlist, index)
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        lengths.append(len(flops))
        chained |= set(flops)
    report.item("scan/chains", not faults, faults[0] if faults else f"{CHAINS[level]} chains from scan_in to scan_out")
    longest, shortest = max(lengths), min(lengths)
    report.item("scan/length", longest <= CHAIN_MAX_FLOPS, f"longest chain {longest} flops, at most {CHAIN_MAX_FLOPS}")
    report.item("scan/balance", shortest > 0 and longest <= (1 + CHAIN_SPREAD) * shortest,
                f"chains of {shortest} to {longest} flops, within {CHAIN_SPREAD:.0%}")
    flops = {name for name, c in design.components.items() if FLOP.match(c.master)}
    spares = {name for name in flops if SPARE.match(name)}
    set_apart = spares - chained
    planned = SPARE_GROUPS[level] * SPARE_KINDS["flop"][1]
    allowed = UNCHAINED_FLOPS[level]
    synchronizers = {name for name in flops - chained - spares if allowed and re.fullmatch(allowed, name.replace("\\", ""))}
    loose = sorted(flops - chained - spares - synchronizers)
    report.item("scan/coverage", not loose and len(set_apart) == planned,
                f"{len(chained)} of {len(flops)} flops on chains, {len(set_apart)} spare flops set apart ({planned} planned), "
                f"{len(synchronizers)} reset synchronizer flops, {len(loose)} left off" + (f", first {loose[0]}" if loose else ""))
    if level == "snoop_filter":
        missing = []
        for slot in range(TOP_SLICE_CHAINS):
            block, chain = SLICES[slot // 12], slot % 12
            port = 12 + slot
            reach = netlist.next_stops(netlist.net_of.get(("PIN", f"scan_in[{port}]"), "")) if ("PIN", f"scan_in[{port}]") in netlist.net_of else set()
            if (block, f"scan_in[{chain}]") not in reach:
                missing.append(f"scan_in[{port}] to {block}/scan_in[{chain}]")
            source = netlist.net_of.get((block, f"scan_out[{chain}]"))
            if source is None or ("PIN", f"scan_out[{port}]") not in netlist.next_stops(source):
                missing.append(f"{block}/scan_out[{chain}] to scan_out[{port}]")
        report.item("scan/slices", not missing, f"{len(missing)} slice chain ends not joined to their ports" + (f", first {missing[0]}" if missing else ""))
    return chained


# CLOCK GATES

def clocked_registers(netlist, gate):
    """Registers whose clock pin the gate's GCLK reaches through buffers and inverters."""
    start = netlist.net_of.get((gate, "GCLK"))
    if start is None:
        return []
    registers, seen, front = [], {start}, [start]
    while front:
        ahead = []
        for net in front:
            for owner, pin in netlist.loads.get(net, []):
                master = netlist.master(owner)
                if CLOCKED.match(master) and pin == "CLK":
                    registers.append(owner)
                elif CLOCK_BUFFER.match(master):
                    out = netlist.net_of.get((owner, "Y"))
                    if out is not None and out not in seen:
                        seen.add(out)
                        ahead.append(out)
        front = ahead
    return sorted(set(registers))


def check_gates(report, design, masters):
    netlist = Netlist(design, masters)
    gates = sorted(name for name, c in design.components.items() if CLOCK_GATE.match(c.master))
    if not gates:
        report.item("gates/near", True, "no clock gate at this level (0 clock gates)")
        return
    faults, worst = [], (-1.0, "", 0)
    for gate in gates:
        registers = clocked_registers(netlist, gate)
        unplaced = [name for name in [gate] + registers if design.components[name].status == "UNPLACED"]
        if not registers:
            faults.append(f"{gate} clocks no register")
            continue
        if unplaced:
            faults.append(f"{unplaced[0]} is unplaced")
            continue
        x = sum(design.components[name].x for name in registers) / len(registers)
        y = sum(design.components[name].y for name in registers) / len(registers)
        distance = abs(design.components[gate].x - x) + abs(design.components[gate].y - y)
        worst = max(worst, (distance, gate, len(registers)))
        if distance > GATE_REACH_UM:
            faults.append(f"{gate} {distance:.1f} um from its {len(registers)} registers")
    distance, gate, count = worst
    farthest = f", the farthest {gate} {distance:.1f} um from its {count} registers" if gate else ""
    report.item("gates/near", not faults, f"{len(gates)} clock gates, {len(faults)} with no register or over "
                f"{GATE_REACH_UM:.0f} um from theirs{farthest}{first(faults)}")


# SPARE CELLS

def spare_groups(design, planned):
    """Spare and tie cells by group number, and the spare_ cells that belong to no planned group."""
    groups, stray = {}, []
    for name in design.components:
        if not SPARE.match(name):
            continue
        found = SPARE_NAME.fullmatch(name)
        if found and int(found[1]) < planned and (found[2] is None or found[2] in SPARE_KINDS):
            groups.setdefault(int(found[1]), []).append(name)
        else:
            stray.append(name)
    return groups, sorted(stray)


def pins_of(master, direction):
    return [pin for pin, spec in master.pins.items() if spec.direction == direction and spec.use not in ("POWER", "GROUND")]


def first(faults):
    return f", first {faults[0]}" if faults else ""


def check_spares(report, level, design, masters, chained, taken):
    planned = SPARE_GROUPS[level]
    groups, stray = spare_groups(design, planned)
    cells = sorted(name for names in groups.values() for name in names)

    # A change in the metal layers takes spares off their tie nets; it must name each one.
    if taken:
        unknown = sorted(name for name in taken if name not in cells or name.endswith("_tie"))
        report.item("spares/taken", not unknown, f"{len(taken)} spares named as taken by a change, "
                    f"{len(unknown)} of them not a planned spare{first(unknown)}")
    per_group = 1 + sum(count for _, count in SPARE_KINDS.values())
    absent = [f"spare_g{number:02d}" for number in range(planned) if number not in groups]
    report.item("spares/count", not absent and not stray and len(cells) == planned * per_group,
                f"{len(groups)} of {planned} groups, {len(cells)} of {planned * per_group} spare and tie cells, "
                f"{len(stray)} other spare_ cells" + (f", no {absent[0]}" if absent else "") + first(stray))

    # Kinds and masters
    faults = []
    for number in range(planned):
        prefix = f"spare_g{number:02d}"
        expected = {f"{prefix}_tie": SPARE_TIE}
        expected |= {f"{prefix}_{kind}_{index}": master for kind, (master, count) in SPARE_KINDS.items() for index in range(count)}
        present = set(groups.get(number, []))
        faults += [f"{name} is missing" for name in sorted(expected.keys() - present)]
        faults += [f"{name} is not in the plan" for name in sorted(present - expected.keys())]
        faults += [f"{name} is {design.components[name].master}, not {expected[name]}"
                   for name in sorted(present & expected.keys()) if design.components[name].master != expected[name]]
    mix = ", ".join(f"{count} {kind}" for kind, (_, count) in SPARE_KINDS.items())
    report.item("spares/kinds", not faults, f"{len(faults)} cells missing, unplanned or of another master{first(faults)}"
                if faults else f"every group holds {mix} and a tie cell, of the planned masters")

    status = [f"{name} ({design.components[name].status})" for name in cells + stray if design.components[name].status != "FIXED"]
    report.item("spares/fixed", bool(cells) and not status,
                f"{len(status)} of {len(cells) + len(stray)} spare and tie cells not FIXED{first(status)}" if cells else "no spare cell")

    # Tie nets
    netlist = Netlist(design, masters)
    faults, inputs = [], 0
    for number, names in sorted(groups.items()):
        tie_net = f"spare_g{number:02d}_low"
        expected = set()
        for name in names:
            if name in taken:
                continue
            tie = name.endswith("_tie")
            for pin in pins_of(masters[design.components[name].master], "OUTPUT" if tie else "INPUT"):
                expected.add((name, pin))
                inputs += not tie
                net = netlist.net_of.get((name, pin))
                if net != tie_net:
                    faults.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
        if tie_net in design.nets:
            faults += [f"{tie_net} also reaches {owner}/{pin}" for owner, pin in sorted(set(design.nets[tie_net].connections) - expected)
                       if owner not in taken]
    if faults:
        detail = f"{len(faults)} pins off their tie net or tie nets reaching other pins, first {faults[0]}"
    else:
        detail = f"{inputs} spare inputs, each on its own group's tie net, which holds nothing else" if inputs else "no spare input"
    report.item("spares/inputs", inputs > 0 and not faults, detail)

    outputs, wired = 0, []
    for name in cells:
        if name.endswith("_tie") or name in taken:
            continue
        for pin in pins_of(masters[design.components[name].master], "OUTPUT"):
            outputs += 1
            if (name, pin) in netlist.net_of:
                wired.append(f"{name}/{pin} on {netlist.net_of[(name, pin)]}")
    report.item("spares/outputs", outputs > 0 and not wired,
                f"{len(wired)} of {outputs} spare outputs connected{first(wired)}" if outputs else "no spare output")

    spare_flops = sorted(name for name in cells + stray if FLOP.match(design.components[name].master))
    on_chain = [name for name in spare_flops if name in chained]
    report.item("spares/scan", bool(spare_flops) and not on_chain,
                f"{len(on_chain)} of {len(spare_flops)} spare flops on a scan chain{first(on_chain)}" if spare_flops else "no spare flop")

    # Reach from every register
    centres = {}
    for number, names in groups.items():
        boxes = [box_of(design.components[name], masters[design.components[name].master]) for name in names]
        centres[number] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                           (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    registers = sorted(name for name, c in design.components.items() if FLOP.match(c.master) and not SPARE.match(name))
    unplaced = [name for name in registers if design.components[name].status == "UNPLACED"]
    if not centres or not registers or unplaced:
        report.item("spares/spread", False, f"{len(centres)} groups, {len(registers)} registers, {len(unplaced)} unplaced{first(unplaced)}")
        return
    worst = (-1.0, "", 0)
    for name in registers:
        box = box_of(design.components[name], masters[design.components[name].master])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, number = min((math.hypot(x - centre[0], y - centre[1]), number) for number, centre in centres.items())
        worst = max(worst, (distance, name, number))
    distance, name, number = worst
    report.item("spares/spread", distance <= SPARE_REACH_UM,
                f"{len(registers)} registers, the farthest {name} {distance:.1f} um from the centre of spare_g{number:02d}, "
                f"at most {SPARE_REACH_UM:.0f} um")


def check_spares_kept(report, design, placed):
    before = {name: c for name, c in placed.components.items() if SPARE.match(name)}
    after = {name: c for name, c in design.components.items() if SPARE.match(name)}
    faults = [f"{name} is missing" for name in sorted(before.keys() - after.keys())]
    faults += [f"{name} is new" for name in sorted(after.keys() - before.keys())]
    for name in sorted(before.keys() & after.keys()):
        old, new = before[name], after[name]
        if (old.master, old.status, old.x, old.y, old.orient) != (new.master, new.status, new.x, new.y, new.orient):
            faults.append(f"{name} was {old.master} {old.status} at ({old.x:.3f}, {old.y:.3f}) {old.orient}, "
                          f"is {new.master} {new.status} at ({new.x:.3f}, {new.y:.3f}) {new.orient}")
    report.item("spares/placed", bool(before) and not faults,
                f"{len(before)} spare and tie cells in the placed DEF, {len(faults)} moved, missing or new here{first(faults)}")


def check_no_spares(report, design):
    found = sorted(name for name in design.components if SPARE.match(name))
    report.item("spares/none", not found, f"{len(found)} spare_ cells in the slice{first(found)}")


# LAYERS AND THRESHOLD VOLTAGE

def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found[1]) if found else None


def check_layers(report, level, design):
    used = {layer for pin in signal_pins(design).values() for layer, *_ in pin.shapes}
    used |= {layer for net in design.nets.values() for layer in net.layers}
    metals = {layer_number(layer) for layer in used} - {None}
    high = max(metals, default=0)
    report.item("layers/signal", high <= TOP_LAYER[level], f"signal pins and wires up to M{high}, top layer M{TOP_LAYER[level]}")
    supply = {layer_number(layer) for net in design.special_nets.values() for layer in net.layers} - {None}
    missing = SUPPLY_LAYERS[level] - supply
    report.item("layers/supply", not missing and max(supply, default=0) <= SUPPLY_TOP_LAYER[level],
                f"grid on M{min(supply, default=0)} to M{max(supply, default=0)}" + (f", nothing on M{min(missing)}" if missing else ""))


def check_threshold(report, design, masters):
    cells = [c.master for c in design.components.values()
             if not masters[c.master].kind.startswith("BLOCK") and "WELLTAP" not in masters[c.master].kind
             and "SPACER" not in masters[c.master].kind and not PHYSICAL.match(c.master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    report.item("cells/slvt", bool(cells) and share <= SLVT_SHARE, f"{slvt} of {len(cells)} cells SLVT ({share:.1%}), at most {SLVT_SHARE:.0%}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(ASPECT))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow-mk", required=True)
    parser.add_argument("--floorplan", required=True, help="the level's floorplan script")
    parser.add_argument("--placed", help="the top's placed DEF, whose spare cells a routed DEF must keep where they stand")
    parser.add_argument("--taken", nargs="+", default=[], help="spare cells that a change has wired into logic")
    parser.add_argument("--pins", help="the table of the released level's signal pins, which this layout must keep")
    parser.add_argument("--macros", help="the table of the released level's macros and blocks, which this layout must keep")
    args = parser.parse_args()
    if (args.placed or args.taken) and args.level == "snoop_slice":
        parser.error("the slice has no spare cells")

    report = Report()
    try:
        halo = check_settings(report, args.level, args.flow_mk, args.floorplan)
        masters, sites = read_lef(args.lef)
        design = read_def(args.def_file)
        if design.name != args.level:
            raise Unreadable(f"{args.def_file} holds {design.name}, not {args.level}")
        unknown = sorted({c.master for c in design.components.values()} - masters.keys())
        if unknown:
            raise Unreadable(f"masters without a LEF: {', '.join(unknown[:5])}")
        macros = {name: box_of(c, masters[c.master]) for name, c in design.components.items()
                  if masters[c.master].kind.startswith("BLOCK")}
        core = check_outline(report, args.level, design, masters, sites, macros)
        check_halos(report, design, masters, sites, macros, halo)
        check_pins(report, args.level, design)
        if args.pins:
            check_released_pins(report, design, args.pins)
        if args.macros:
            check_released_macros(report, design, masters, args.macros)
        if args.level == "snoop_slice":
            check_slice_macros(report, design, masters, core)
        else:
            check_top_slices(report, design, masters, core)
        chained = check_scan(report, args.level, design, masters)
        check_gates(report, design, masters)
        if args.level == "snoop_slice":
            check_no_spares(report, design)
        else:
            check_spares(report, args.level, design, masters, chained, set(args.taken))
        if args.placed:
            placed = read_def(args.placed)
            if placed.name != args.level:
                raise Unreadable(f"{args.placed} holds {placed.name}, not {args.level}")
            check_spares_kept(report, design, placed)
        check_layers(report, args.level, design)
        check_threshold(report, design, masters)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as fault:
        print(f"FAIL unreadable: {type(fault).__name__}: {fault}")
        print(f"FLOORPLAN FAIL {args.level}: the check could not run")
        return 2
    failed = [name for name, passed in report.results if not passed]
    print(f"FLOORPLAN {'FAIL' if failed else 'PASS'} {args.level}: {len(report.results) - len(failed)} of {len(report.results)} checks met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
