#!/usr/bin/env python3
import argparse
import shutil
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--copies", type=int, required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    block = layout.cell(args.block)
    if top is None or block is None:
        sys.exit(f"handoff gds: {args.source} lacks the cell {args.top if top is None else args.block}")

    # BLOCK LAYOUT
    # The block must stand in the top as often as the netlist places it, with its own cells and wires
    # inside, not as the empty cell that the DEF alone would give.
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
    shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
    children = block.child_cells()
    print(f"{args.top}: {placed} copies of {args.block}, which holds {shapes} shapes and {children} cells")
    if placed != args.copies:
        sys.exit(f"handoff gds: {args.top} places {args.block} {placed} times, not {args.copies}")
    if not shapes or not children:
        sys.exit(f"handoff gds: {args.block} is empty in {args.source}")

    shutil.copyfile(args.source, args.target)


main()
