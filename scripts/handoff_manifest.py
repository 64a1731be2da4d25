#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def spef_difference(first, second):
    """Lines and largest relative change between two SPEF files of one layout, or None if their
    structure differs."""
    with open(first) as one, open(second) as two:
        left = one.read().splitlines()
        right = two.read().splitlines()
    if len(left) != len(right):
        return None
    lines = 0
    largest = 0.0
    for a, b in zip(left, right):
        if a == b:
            continue
        words_a, words_b = a.split(), b.split()
        if len(words_a) != len(words_b):
            return None
        for word_a, word_b in zip(words_a, words_b):
            if word_a == word_b:
                continue
            if not (NUMBER.match(word_a) and NUMBER.match(word_b)):
                return None
            value_a, value_b = float(word_a), float(word_b)
            scale = max(abs(value_a), abs(value_b))
            largest = max(largest, abs(value_a - value_b) / scale if scale else 0.0)
        lines += 1
    return lines, largest, len(left)


def parasitics_note(files, corners):
    notes = []
    levels = sorted({path.name.rsplit("_", 1)[0] for path in files if path.suffix == ".spef"})
    for level in levels:
        paths = [path for corner in corners for path in files if path.name == f"{level}_{corner}.spef"]
        if len(paths) != len(corners):
            sys.exit(f"handoff manifest: {level} lacks a parasitics file for some corner")
        reference = paths[0]
        for path in paths[1:]:
            found = spef_difference(reference, path)
            if found is None:
                notes.append(f"- {path.name} and {reference.name} differ in their nets or nodes.")
            elif found[0] == 0:
                notes.append(f"- {path.name} is identical to {reference.name}.")
            else:
                lines, largest, total = found
                notes.append(f"- {path.name} has the nets and nodes of {reference.name}; {lines} of its {total} "
                             f"lines differ in value, by at most {largest:.2e} relative.")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", help="the functional ECO whose top the views were made from")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    files = [pathlib.Path(name) for name in args.files]
    missing = [str(path) for path in files + [pathlib.Path(name) for name in args.checks] if not path.is_file()]
    if missing:
        sys.exit(f"handoff manifest: missing {' '.join(missing)}")

    # FILES
    rows = [(path.name, str(path.stat().st_size), sha256(path)) for path in files]
    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "sha256")]) for column in range(3)]
    lines = [
        "snoop_filter hand-off: the top as one hardened block with its four snoop_slice copies inside",
        "",
        f"commit  {args.commit}",
        f"run     {args.run}",
        "",
    ]
    if args.revision:
        lines[0:1] = [f"snoop_filter hand-off of ECO {args.revision}: the released top's routed database after the "
                      "ECO stage,", "as one hardened block with its four snoop_slice copies inside"]
    lines += [
        "FILES",
        "Each file below was made from the inputs of that commit, by that run or by an earlier one on the",
        "same inputs, since a step is redone only when the content of its inputs changes.",
        "",
        f"{'file':<{widths[0]}}  {'bytes':>{widths[1]}}  sha256",
    ]
    lines += [f"{name:<{widths[0]}}  {size:>{widths[1]}}  {digest}" for name, size, digest in rows]

    # VIEWS
    lines += [
        "",
        "VIEWS",
        "The timing models were written one corner a session from the flow's constraints of the top, in",
        "which test_mode and scan_en are free, without the driving cells on the inputs, since the top that",
        "takes the block drives its pins itself. The models leave out the exceptions given with -to or",
        "-through (the bounds and hold cuts between clk and pclk), so an arc that crosses between the",
        "clocks can be tighter than the constraints. The constraints of each mode (func, bist, shift)",
        "source no file: the port budgets count from a register clock pin chosen on the routed top, named",
        "in the file. The area in the models is not the block's outline, which is the abstract's SIZE.",
    ]

    # PARASITICS
    lines += [
        "",
        "PARASITICS",
        "The kit has one set of extraction rules and no corner variants of it. Each corner's file was",
        "extracted in a session of its own from the same routed database with those rules, so the wires",
        "do not follow the corner; only the libraries that time them do. Against each level's first file:",
    ]
    lines += parasitics_note(files, args.corners)

    # READ-BACK
    lines += ["", "READ-BACK"]
    for check in args.checks:
        lines += [line for line in pathlib.Path(check).read_text().splitlines() if line.startswith("CHECK")]

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"Manifest of {len(files)} files in {args.out}")


main()
