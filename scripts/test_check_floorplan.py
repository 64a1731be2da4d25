#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"

SLICE = ["settings/layers", "settings/clock_layers", "settings/utilization", "outline/aspect", "outline/utilization",
         "halo/rows", "halo/cells", "pins/edges", "macros/orientation", "macros/spine", "macros/north", "scan/chains",
         "scan/length", "scan/balance", "scan/coverage", "layers/signal", "layers/supply", "cells/slvt"]
TOP = ["settings/halo", "settings/channel", "settings/aspect", "outline/aspect", "halo/rows", "pins/placed", "pins/assigned", "pins/west", "pins/south",
       "pins/order", "slices/channels", "slices/north", "slices/orientation", "scan/chains", "scan/balance",
       "scan/coverage", "scan/slices", "layers/supply"]

# (case, level, floorplan settings, exit code, checks that must fail)
RUNS = [
    ("bad_slice.def", "snoop_slice", "floorplan.tcl", 1, SLICE),
    ("columns_slice.def", "snoop_slice", "floorplan.tcl", 1, ["macros/columns"]),
    ("count_slice.def", "snoop_slice", "floorplan.tcl", 1, ["macros/count"]),
    ("unread_slice.def", "snoop_slice", "floorplan.tcl", 2, ["unreadable"]),
    ("no_such.def", "snoop_slice", "floorplan.tcl", 2, ["unreadable"]),
    ("bad_top.def", "snoop_filter", "top_floorplan.tcl", 1, TOP),
    ("order_top.def", "snoop_filter", "top_floorplan.tcl", 1, ["slices/order"]),
    ("missing_top.def", "snoop_filter", "top_floorplan.tcl", 1, ["slices/placed"]),
]


def main():
    faults = []
    for case, level, settings, code, failing in RUNS:
        command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", level,
                   "--def", str(CASES / case), "--lef", str(CASES / "cells.lef"),
                   "--flow-mk", str(CASES / "flow.mk"), "--floorplan", str(CASES / settings)]
        run = subprocess.run(command, capture_output=True, text=True, timeout=120)
        failed = {line.split()[1].rstrip(":") for line in run.stdout.splitlines() if line.startswith("FAIL ")}
        missed = [name for name in failing if name not in failed]
        if run.returncode != code:
            faults.append(f"{case}: exit {run.returncode}, expected {code}")
        if missed:
            faults.append(f"{case}: passed where it must fail: {', '.join(missed)}")
        if run.stderr.strip():
            faults.append(f"{case}: {run.stderr.strip().splitlines()[-1]}")
        print(f"{'ok' if run.returncode == code and not missed else 'WRONG'} {case}: exit {run.returncode}, {len(failed)} checks failed")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"FLOORPLAN CHECK TEST {'FAIL' if faults else 'PASS'}: {len(RUNS)} broken cases")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
