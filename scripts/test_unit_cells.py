#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "unit_cells"


def row(unit, *counts):
    return rf"^{unit}\s+" + r"\s+".join(str(count) for count in counts) + r"$"


# (name, netlist, named netlist, extra arguments, exit code, lines that must appear)
RUNS = [
    ("good", "good.v", "good_named.v", [], 0,
     [row("in-flight table", 2, 1, 1, 0, 0, 0, 0), row("lookup queues", 2, 1, 0, 1, 0, 0, 0),
      row("refetch queue", 0, 0, 0, 0, 0, 0, 1), row("top level", 3, 0, 1, 0, 1, 1, 0),
      r"^\s+1  to ports, slices; from in-flight table, lookup queues, ports$",
      r"^\s+1  to slices; from no unit$", "^inverters on a register output: 1$", "^hard blocks not counted: 1$",
      "UNIT CELLS PASS: 7 cells of top attributed, 5 buffers and ties aside"]),
    ("unparsed", "unparsed.v", "good_named.v", [], 2, [r"UNREADABLE .*unparsed\.v:\d+: cannot read pin A2 of _9_"]),
    ("truncated", "truncated.v", "good_named.v", [], 2,
     [r"UNREADABLE .*truncated\.v:\d+: 'INVx1_ASAP7_75t_R' is not a statement"]),
    ("missing", "good.v", "no_such_named.v", [], 2, [r"UNREADABLE .*no_such_named\.v: No such file"]),
    ("wrong_top", "good.v", "good_named.v", ["--top", "snoop_filter"], 2,
     [r"UNREADABLE .*good\.v:1: module top, where only snoop_filter is expected"]),
    ("unnamed", "good.v", "good.v", [], 1, [r"UNIT CELLS FAIL: .*good\.v names no gate by its module"]),
    ("no_unit", "good.v", "no_unit_named.v", [], 1,
     [re.escape("FAIL u_mystery._7_ (AND2x2_ASAP7_75t_R): no unit for u_mystery"),
      "UNIT CELLS FAIL: 1 cells not attributed"]),
    ("unknown_cell", "unknown_cell.v", "unknown_cell_named.v", [], 1,
     ["FAIL _9_: cell AO21x1_ASAP7_75t_X is neither a kit cell, a block nor a macro"]),
    ("other_cells", "good.v", "other_cells_named.v", [], 1,
     ["FAIL twin: AO21x1_ASAP7_75t_R: 1 in the netlist, 0 in the named netlist", "UNIT CELLS FAIL: .* is not the build"]),
]


def main():
    faults = []
    for name, netlist, names, extra, code, patterns in RUNS:
        # A --top among the extra arguments comes last, so it takes the place of the cases' own.
        command = [sys.executable, str(ROOT / "scripts" / "unit_cells.py"), "--netlist", str(CASES / netlist),
                   "--names", str(CASES / names), "--top", "top", "--block", "blk", "--macro", "fakeregfile_*",
                   "--smallest-group", "1"] + extra
        run = subprocess.run(command, capture_output=True, text=True, timeout=60)
        lines = run.stdout.splitlines()
        missed = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
        if run.returncode != code:
            faults.append(f"{name}: exit {run.returncode}, expected {code}")
        for pattern in missed:
            faults.append(f"{name}: no line matches {pattern}")
        if run.stderr.strip():
            faults.append(f"{name}: {run.stderr.strip().splitlines()[-1]}")
        print(f"{'ok' if run.returncode == code and not missed else 'WRONG'} {name}: exit {run.returncode}")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"UNIT CELLS TEST {'FAIL' if faults else 'PASS'}: {len(RUNS)} runs")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
