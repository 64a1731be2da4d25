#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def read_straps(path):
    straps = defaultdict(lambda: defaultdict(list))
    uses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"mend_lef: {path} line {number} is unread: {line.strip()}")
            net, use, layer = fields[:3]
            straps[net][layer].append(fields[3:])
            uses[net] = use
    return straps, uses


def supply_pin(net, use, layers, indent="  "):
    lines = [f"{indent}PIN {net}", f"{indent}  DIRECTION INOUT ;", f"{indent}  USE {use} ;", f"{indent}  PORT"]
    for layer, boxes in layers.items():
        lines.append(f"{indent}    LAYER {layer} ;")
        lines += [f"{indent}      RECT  {' '.join(box)} ;" for box in boxes]
    lines += [f"{indent}  END", f"{indent}END {net}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("straps")
    parser.add_argument("out")
    parser.add_argument("--obstructions", nargs="+", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.abstract) as handle:
        text = handle.read()
    straps, uses = read_straps(args.straps)

    # SUPPLY PINS
    # Each supply pin is written again from the database's straps on the supply layers, in the order
    # given, so that the top can join the block on either.
    for net, use in uses.items():
        layers = {layer: straps[net][layer] for layer in args.supply_layers}
        missing = [layer for layer, boxes in layers.items() if not boxes]
        if missing:
            sys.exit(f"mend_lef: {net} has no straps on {' '.join(missing)}")
        pattern = re.compile(rf"^  PIN {re.escape(net)}\n.*?^  END {re.escape(net)}\n", re.MULTILINE | re.DOTALL)
        text, count = pattern.subn(lambda match: supply_pin(net, use, layers), text)
        if count != 1:
            sys.exit(f"mend_lef: {args.abstract} has {count} pins named {net}")

    # OBSTRUCTIONS
    # The abstract closes every layer that the top touches, the supply layers and the implant layers
    # included. Only the routing layers below the supply mesh stay closed; the supply layers hold
    # nothing but the straps, which are pins now.
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"mend_lef: {args.abstract} has no obstructions")
    layers = re.split(r"^\s*LAYER\s+", match.group(1), flags=re.MULTILINE)[1:]
    kept = {}
    for layer in layers:
        name, _, shapes = layer.partition("\n")
        kept[name.rstrip(" ;")] = shapes
    absent = [layer for layer in args.obstructions if layer not in kept]
    if absent:
        sys.exit(f"mend_lef: the abstract has no obstruction on {' '.join(absent)}")
    body = "".join(f"    LAYER {layer} ;\n{kept[layer]}" for layer in args.obstructions)
    text = text[:match.start(1)] + body + text[match.end(1):]

    with open(args.out, "w") as handle:
        handle.write(text)
    dropped = sorted(set(kept) - set(args.obstructions))
    print(f"Supply pins {' '.join(uses)} on {' '.join(args.supply_layers)}; obstructions on "
          f"{' '.join(args.obstructions)}; dropped {' '.join(dropped)}")


main()
