#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

# The power check's own split, in the order of the tables in the documents.
GROUPS = [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("combinational logic", "combinational_power_mw")]
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def figures(run):
    report = json.loads((run / "report.json").read_text())
    power = report["checks"].get("power")
    if not power or power.get("status") != "pass":
        sys.exit(f"power_groups: {run} holds no passed power check")
    values = {name: item["value"] for name, item in power["figures"].items()}
    missing = [key for _, key in GROUPS if key not in values] + \
        [key for key in ("power_mw", "macro_power_mw") if key not in values]
    if missing:
        sys.exit(f"power_groups: {run} lacks {', '.join(missing)}")
    return values


def registers_by_unit(run, gated):
    table = run / "power" / "instances.tsv"
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_groups: {table} has an unknown header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_groups: unparsed line in {table}: {line[:80]}")
            name, cell, total = fields[0], fields[1], float(fields[-1])
            if not REGISTER.match(cell):
                continue
            unit = name.split(".")[0] if "." in name else "(top level)"
            unit = re.sub(r"\[\d+\]", "[*]", unit)
            side = 2 if name in gated else 0
            units[unit][side] += 1
            units[unit][side + 1] += total * 1e3
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off out folders of one level, before and after")
    parser.add_argument("--units", action="store_true", help="also list register power by unit")
    parser.add_argument("--gated", help="file with one gated register name a line (from the netlist)")
    args = parser.parse_args()

    runs = [pathlib.Path(run) for run in args.runs]
    values = [figures(run) for run in runs]
    print(f"{'group (mW)':24s}" + "".join(f"{run.parent.parent.name + '/' + run.name:>28s}" for run in runs))
    for label, key in GROUPS:
        print(f"{label:24s}" + "".join(f"{value[key]:28.2f}" for value in values))
    print(f"{'standard cells':24s}" + "".join(f"{value['power_mw'] - value['macro_power_mw']:28.2f}" for value in values))
    print(f"{'macros':24s}" + "".join(f"{value['macro_power_mw']:28.2f}" for value in values))
    print(f"{'total':24s}" + "".join(f"{value['power_mw']:28.2f}" for value in values))
    if len(values) > 1:
        first = values[0]["power_mw"] - values[0]["macro_power_mw"]
        for run, value in zip(runs[1:], values[1:]):
            cells = value["power_mw"] - value["macro_power_mw"]
            print(f"standard cells, {run}: {100 * (cells - first) / first:+.1f}% against {runs[0]}")

    if args.units:
        gated = set(pathlib.Path(args.gated).read_text().split()) if args.gated else set()
        for run in runs:
            print(f"\nregisters by unit in {run} (count, mW; free then gated)")
            units = registers_by_unit(run, gated)
            for unit, (free, free_mw, shut, shut_mw) in sorted(units.items(), key=lambda item: -(item[1][1] + item[1][3])):
                print(f"  {unit:32s} {free:6d} {free_mw:8.3f} {shut:6d} {shut_mw:8.3f}")


if __name__ == "__main__":
    main()
