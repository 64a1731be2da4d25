#!/usr/bin/env python3
import argparse
import sys


class Unreadable(Exception):
    pass


def statements(path):
    """Each LEF statement as a list of words with its line number; PORT and END lines stand alone."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    words, start = [], 0
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if not words:
            start = number
        words += line.replace(";", " ; ").split()
        if words[0] in ("PORT", "END", "MACRO", "PIN", "OBS", "UNITS") or words[-1] == ";":
            yield start, [word for word in words if word != ";"]
            words = []
    if words:
        raise Unreadable(f"{path} ends inside a statement from line {start}")


def read_pins(path, macro):
    """Size and pins of one macro: {name: (direction, use, attributes, shapes)} with shapes in nm."""
    try:
        items = list(statements(path))
    except OSError as error:
        raise Unreadable(f"{path} cannot be read: {error}")
    size, pins = None, {}
    inside, pin, port, layer = False, None, False, None
    for number, words in items:
        where = f"{path} line {number}"
        if not inside:
            inside = words[:2] == ["MACRO", macro]
            continue
        if pin is None:
            if words[:2] == ["END", macro]:
                break
            if words[0] == "SIZE":
                size = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "attributes": [], "shapes": []}
            continue

        # PIN BODY
        if port:
            if words == ["END"]:
                port, layer = False, None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                try:
                    corners = tuple(round(float(value) * 1000) for value in words[1:5])
                except ValueError:
                    raise Unreadable(f"{where}: RECT without four numbers")
                if len(words) != 5:
                    raise Unreadable(f"{where}: RECT without four numbers")
                pin["shapes"].append((layer, corners))
            else:
                raise Unreadable(f"{where}: {words[0]} in the port of {pin['name']} is not read by this check")
        elif words == ["PORT"]:
            port = True
        elif words[:2] == ["END", pin["name"]]:
            pins[pin["name"]] = (pin["direction"], pin["use"], tuple(sorted(pin["attributes"])),
                                 tuple(sorted(pin["shapes"])))
            pin = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "END":
            raise Unreadable(f"{where}: {' '.join(words)} inside pin {pin['name']}")
        else:
            pin["attributes"].append(" ".join(words))
    else:
        raise Unreadable(f"{path} has no macro {macro}" if not inside else f"{path}: macro {macro} does not end")
    if pin is not None:
        raise Unreadable(f"{path}: pin {pin['name']} does not end")
    if not pins:
        raise Unreadable(f"{path}: macro {macro} has no pins")
    return size, pins


def shape_text(shape):
    layer, corners = shape
    return f"{layer} ({' '.join(f'{value / 1000:g}' for value in corners)})"


def main():
    parser = argparse.ArgumentParser(description="Fails unless two abstracts of a block have the same pins.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="snoop_filter")
    args = parser.parse_args()

    try:
        reference_size, reference = read_pins(args.reference, args.macro)
        size, pins = read_pins(args.candidate, args.macro)
    except Unreadable as fault:
        print(f"CHECK FAIL lef pins: {fault}")
        return 2

    faults = []
    if size != reference_size:
        faults.append(f"size {size}, not {reference_size}")
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    if missing:
        faults.append(f"{len(missing)} pins missing, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins added, first {extra[0]}")
    changed = 0
    for name in sorted(set(reference) & set(pins)):
        (direction, use, attributes, shapes), (old_direction, old_use, old_attributes, old_shapes) = \
            pins[name], reference[name]
        found = []
        if (direction, use) != (old_direction, old_use):
            found.append(f"{direction} {use}, not {old_direction} {old_use}")
        if attributes != old_attributes:
            found.append(f"attributes {list(attributes)}, not {list(old_attributes)}")
        if shapes != old_shapes:
            gone = sorted(set(old_shapes) - set(shapes))
            new = sorted(set(shapes) - set(old_shapes))
            count = "shapes moved" if len(shapes) == len(old_shapes) else f"{len(shapes)} shapes, not {len(old_shapes)}"
            found.append(count
                         + (f"; lost {shape_text(gone[0])}" if gone else "")
                         + (f"; gained {shape_text(new[0])}" if new else ""))
        if found:
            changed += 1
            if changed <= 20:
                faults.append(f"pin {name}: {'; '.join(found)}")
    if changed > 20:
        faults.append(f"{changed} pins differ, the first 20 listed")

    shapes = sum(len(pin[3]) for pin in pins.values())
    layers = sorted({layer for pin in pins.values() for layer, _ in pin[3]})
    print(f"LEF PINS {args.candidate}: {len(pins)} pins, {shapes} shapes on {' '.join(layers)}, size {size}")
    print(f"LEF PINS {args.reference}: {len(reference)} pins, "
          f"{sum(len(pin[3]) for pin in reference.values())} shapes, size {reference_size}")
    for fault in faults:
        print(f"CHECK FAIL lef pins: {fault}")
    if faults:
        return 1
    print(f"CHECK PASS {args.candidate}: the {len(pins)} pins of {args.macro} match {args.reference} in name, "
          f"direction, use, layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
