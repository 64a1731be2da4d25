import re
from dataclasses import dataclass, field
from pathlib import Path


class Unreadable(Exception):
    pass


# LEF

@dataclass
class MasterPin:
    direction: str = ""
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) in um


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


def _lef_words(path):
    text = Path(path).read_text()
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            yield word


def _statement(words):
    found = []
    for word in words:
        if word == ";":
            return found
        found.append(word)
    raise Unreadable("a LEF statement runs past the end of its file")


def read_lef(paths):
    """Masters and sites of the LEF files, by name. Only the keys that the checks use are kept."""
    masters, sites = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"LEF file {path} is missing")
        words = _lef_words(path)
        for word in words:
            if word == "PROPERTYDEFINITIONS":
                for inner in words:
                    if inner == "END" and next(words) == "PROPERTYDEFINITIONS":
                        break
            elif word == "SITE":
                name = next(words)
                for inner in words:
                    if inner == "END":
                        next(words)
                        break
                    if inner == "SIZE":
                        size = _statement(words)
                        sites[name] = (float(size[0]), float(size[2]))
            elif word == "MACRO":
                master = Master(next(words))
                _read_master(words, master, path)
                masters[master.name] = master
    return masters, sites


def _read_master(words, master, path):
    for word in words:
        if word == "END":
            if next(words) != master.name:
                raise Unreadable(f"{path}: MACRO {master.name} ends under another name")
            if not master.kind or not master.width:
                raise Unreadable(f"{path}: MACRO {master.name} has no CLASS or SIZE")
            return
        if word == "CLASS":
            master.kind = " ".join(_statement(words))
        elif word == "SIZE":
            size = _statement(words)
            master.width, master.height = float(size[0]), float(size[2])
        elif word == "PIN":
            name = next(words)
            master.pins[name] = _read_pin(words, name, path)
        elif word == "OBS":
            _skip_block(words)
        elif word != ";":
            _statement(words)
    raise Unreadable(f"{path}: MACRO {master.name} has no END")


def _read_pin(words, name, path):
    pin = MasterPin()
    for word in words:
        if word == "END":
            if next(words) != name:
                raise Unreadable(f"{path}: PIN {name} ends under another name")
            return pin
        if word == "DIRECTION":
            pin.direction = _statement(words)[0]
        elif word == "USE":
            pin.use = _statement(words)[0]
        elif word == "PORT":
            layer = ""
            for inner in words:
                if inner == "END":
                    break
                if inner == "LAYER":
                    layer = _statement(words)[0]
                elif inner == "RECT":
                    values = [float(value) for value in _statement(words)[-4:]]
                    pin.rects.append((layer, *values))
                elif inner != ";":
                    _statement(words)
        elif word != ";":
            _statement(words)
    raise Unreadable(f"{path}: PIN {name} has no END")


def _skip_block(words):
    for word in words:
        if word == "END":
            return


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = ()


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    special: bool = False
    shapes: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) in um, absolute


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)  # (component or "PIN", pin)
    use: str = "SIGNAL"
    layers: set = field(default_factory=set)
    segments: list = field(default_factory=list)  # special wires: (layer, width, [(x, y), ...]) in um


@dataclass
class Row:
    name: str
    site: str
    x: float
    y: float
    orient: str
    count_x: int
    count_y: int
    step_x: float
    step_y: float


@dataclass
class Design:
    name: str = ""
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_nets: dict = field(default_factory=dict)


SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES",
                    "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "BEGINEXT"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
                      "COMPONENTMASKSHIFT"}


class _Words:
    def __init__(self, path):
        self.path = path
        self.words = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.split("#", 1)[0] if "#" in line and '"' not in line else line
            self.words.extend((word, number) for word in line.replace(";", " ; ").split())
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise Unreadable(f"{self.path}: the file ends inside a statement")
        word, _ = self.words[self.at]
        self.at += 1
        return word

    def peek(self):
        return self.words[self.at][0] if self.at < len(self.words) else None

    def line(self):
        return self.words[min(self.at, len(self.words) - 1)][1]

    def statement(self):
        found = []
        while (word := self.next()) != ";":
            found.append(word)
        return found

    def fail(self, what):
        raise Unreadable(f"{self.path}, line {self.line()}: {what}")


def read_def(path):
    if not Path(path).is_file():
        raise Unreadable(f"DEF file {path} is missing")
    words, design = _Words(path), Design()
    while words.peek() is not None:
        word = words.next()
        if word in SKIPPED_STATEMENTS:
            words.statement()
        elif word == "DESIGN":
            design.name = words.statement()[0]
        elif word == "UNITS":
            design.units = int(words.statement()[-1])
        elif word == "DIEAREA":
            points = _numbers(words.statement())
            if len(points) != 4:
                words.fail("DIEAREA is not a rectangle")
            design.die = tuple(value / design.units for value in points)
        elif word == "ROW":
            design.rows.append(_row(words, design.units))
        elif word in SKIPPED_SECTIONS:
            _skip_section(words, word)
        elif word == "COMPONENTS":
            words.statement()
            _section(words, "COMPONENTS", lambda: _component(words, design))
        elif word == "PINS":
            words.statement()
            _section(words, "PINS", lambda: _pin(words, design))
        elif word == "SPECIALNETS":
            words.statement()
            _section(words, "SPECIALNETS", lambda: _net(words, design, design.special_nets, special=True))
        elif word == "NETS":
            words.statement()
            _section(words, "NETS", lambda: _net(words, design, design.nets, special=False))
        elif word == "END" and words.peek() == "DESIGN":
            words.next()
            break
        else:
            words.fail(f"the statement {word} is not read by this check")
    if not design.units or not design.die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    return design


def _numbers(items):
    return [float(item) for item in items if item not in ("(", ")")]


def _skip_section(words, name):
    while True:
        word = words.next()
        if word == "END" and words.peek() == name:
            words.next()
            return


def _section(words, name, item):
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                words.fail(f"{name} ends under another name")
            return
        if word != "-":
            words.fail(f"an item of {name} starts with {word}")
        item()


def _row(words, units):
    items = words.statement()
    try:
        name, site, x, y, orient = items[0], items[1], float(items[2]), float(items[3]), items[4]
        count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
        if len(items) > 5:
            if items[5] != "DO" or items[7] != "BY":
                raise ValueError
            count_x, count_y = int(items[6]), int(items[8])
            if len(items) > 9:
                if items[9] != "STEP":
                    raise ValueError
                step_x, step_y = float(items[10]), float(items[11])
    except (ValueError, IndexError):
        words.fail("a ROW is not read by this check")
    return Row(name, site, x / units, y / units, orient, count_x, count_y, step_x / units, step_y / units)


def _attributes(items, words):
    """Splits the words after an item's name at each '+'."""
    groups, current = [], None
    for item in items:
        if item == "+":
            current = []
            groups.append(current)
        elif current is None:
            words.fail(f"unexpected word {item}")
        else:
            current.append(item)
    return groups


def _component(words, design):
    items = words.statement()
    if len(items) < 2:
        words.fail("a component has no master")
    component = Component(items[0], items[1])
    for group in _attributes(items[2:], words):
        key = group[0]
        if key in ("PLACED", "FIXED", "COVER"):
            component.status = key
            component.x, component.y = (value / design.units for value in _numbers(group[1:5]))
            component.orient = group[5]
        elif key == "UNPLACED":
            component.status = key
        elif key == "HALO":
            values = [value for value in group[1:] if value != "SOFT"]
            component.halo = tuple(float(value) / design.units for value in values)
        elif key not in ("SOURCE", "WEIGHT", "REGION", "PROPERTY", "EEQMASTER", "ROUTEHALO", "MASKSHIFT"):
            words.fail(f"component attribute {key} is not read by this check")
    design.components[component.name] = component


def transform(orient, x, y, width, height):
    """A point of a master of this size, placed with its lower left at the origin, in that orientation."""
    moves = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in moves:
        raise Unreadable(f"orientation {orient} is unknown")
    return moves[orient]


def _pin(words, design):
    items = words.statement()
    pin = Pin(items[0])
    rects, place = [], None
    for group in _attributes(items[1:], words):
        key = group[0]
        if key == "NET":
            pin.net = group[1]
        elif key == "SPECIAL":
            pin.special = True
        elif key == "DIRECTION":
            pin.direction = group[1]
        elif key == "USE":
            pin.use = group[1]
        elif key == "PORT":
            if place is not None:
                pin.shapes += _placed(rects, place, design.units)
            rects, place = [], None
        elif key == "LAYER":
            values = _numbers([item for item in group[2:] if item not in ("MASK", "SPACING", "DESIGNRULEWIDTH")][-10:])
            rects.append((group[1], *values[-4:]))
        elif key in ("PLACED", "FIXED", "COVER"):
            place = (*_numbers(group[1:5]), group[5])
        elif key not in ("POLYGON", "VIA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") and not key.startswith("ANTENNA"):
            words.fail(f"pin attribute {key} is not read by this check")
    if place is not None:
        pin.shapes += _placed(rects, place, design.units)
    design.pins[pin.name] = pin


def _placed(rects, place, units):
    x, y, orient = place
    shapes = []
    for layer, x0, y0, x1, y1 in rects:
        corners = []
        for px, py in ((x0, y0), (x1, y1)):
            # Pin shapes count from the pin's own origin, so the orientation turns them about it.
            turned = {"N": (px, py), "S": (-px, -py), "FN": (-px, py), "FS": (px, -py),
                      "W": (-py, px), "E": (py, -px), "FW": (py, px), "FE": (-py, -px)}[orient]
            corners.append(turned)
        (ax, ay), (bx, by) = corners
        shapes.append((layer, (x + min(ax, bx)) / units, (y + min(ay, by)) / units,
                       (x + max(ax, bx)) / units, (y + max(ay, by)) / units))
    return shapes


WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK", "TAPERRULE")
NET_KEYS = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
            "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "SHIELDNET", "XTALK", "VPIN", "SUBNET")


def _net(words, design, into, special):
    items = words.statement()
    net = Net(items[0])
    at = 1
    while at < len(items) and items[at] == "(":
        close = items.index(")", at)
        inside = items[at + 1:close]
        if len(inside) < 2:
            words.fail(f"net {net.name} has a connection that is not read by this check")
        net.connections.append((inside[0], inside[1]))
        at = close + 1
    wiring, segment = False, None
    while at < len(items):
        item = items[at]
        if item == "+":
            key = items[at + 1]
            at += 2
            if key in WIRE_STARTS:
                wiring = True
                if key == "SHIELD":
                    at += 1
                segment, at = _segment(net, items, at, design.units, special)
            elif key in WIRE_OPTIONS and wiring:
                at += 1
            elif key in ("RECT", "POLYGON") and special:
                wiring = False
                net.layers.add(items[at])
                at += 1
            elif key in NET_KEYS:
                wiring = False
                if key == "USE":
                    net.use = items[at]
                at += 1
            else:
                words.fail(f"net attribute {key} is not read by this check")
        elif not wiring:
            at += 1
        elif item == "NEW":
            segment, at = _segment(net, items, at + 1, design.units, special)
        elif item == "(":
            close = items.index(")", at)
            _point(segment, items[at + 1:close], design.units)
            at = close + 1
        else:
            at += 1
    into[net.name] = net


def _segment(net, items, at, units, special):
    """Starts a wire on the layer at this word; special wires give their width next."""
    layer = items[at]
    net.layers.add(layer)
    width = 0.0
    at += 1
    if special and at < len(items) and re.fullmatch(r"\d+", items[at]):
        width = float(items[at]) / units
        at += 1
    segment = (layer, width, [])
    net.segments.append(segment)
    return segment, at


def _point(segment, values, units):
    points = segment[2]
    last = points[-1] if points else (None, None)
    x = last[0] if values[0] == "*" else float(values[0]) / units
    y = last[1] if values[1] == "*" else float(values[1]) / units
    points.append((x, y))
