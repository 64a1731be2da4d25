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

EVERY = None  # every check that is not listed as failing must pass

# (case, level, floorplan settings, placed DEF to compare with, exit code, checks that must fail, checks that must pass)
RUNS = [
    ("bad_slice.def", "snoop_slice", "floorplan.tcl", None, 1, SLICE, ["spares/none"]),
    ("columns_slice.def", "snoop_slice", "floorplan.tcl", None, 1, ["macros/columns"], []),
    ("count_slice.def", "snoop_slice", "floorplan.tcl", None, 1, ["macros/count"], []),
    ("unread_slice.def", "snoop_slice", "floorplan.tcl", None, 2, ["unreadable"], []),
    ("no_such.def", "snoop_slice", "floorplan.tcl", None, 2, ["unreadable"], []),
    ("spare_slice.def", "snoop_slice", "floorplan.tcl", None, 1, ["spares/none"], []),
    ("bad_top.def", "snoop_filter", "top_floorplan.tcl", None, 1, TOP, []),
    ("order_top.def", "snoop_filter", "top_floorplan.tcl", None, 1, ["slices/order"], []),
    ("missing_top.def", "snoop_filter", "top_floorplan.tcl", None, 1, ["slices/placed"], []),
    ("spares_top.def", "snoop_filter", "good_top_floorplan.tcl", None, 0, [], EVERY),
    ("spares_top.def", "snoop_filter", "good_top_floorplan.tcl", "spares_top.def", 0, [], EVERY),
    ("spares_top.def", "snoop_filter", "good_top_floorplan.tcl", "no_such.def", 2, ["unreadable"], []),
    ("spare_missing_top.def", "snoop_filter", "good_top_floorplan.tcl", "spares_top.def", 1,
     ["spares/count", "spares/kinds", "spares/placed"], EVERY),
    ("spare_moved_top.def", "snoop_filter", "good_top_floorplan.tcl", "spares_top.def", 1, ["spares/placed"], EVERY),
    ("spare_placed_top.def", "snoop_filter", "good_top_floorplan.tcl", None, 1, ["spares/fixed"], EVERY),
    ("spare_output_top.def", "snoop_filter", "good_top_floorplan.tcl", None, 1, ["spares/outputs"], EVERY),
    ("spare_input_top.def", "snoop_filter", "good_top_floorplan.tcl", None, 1, ["spares/inputs"], EVERY),
    ("spare_chain_top.def", "snoop_filter", "good_top_floorplan.tcl", None, 1,
     ["spares/scan", "spares/inputs", "spares/outputs", "scan/coverage", "scan/balance"], EVERY),
    ("spare_kinds_top.def", "snoop_filter", "good_top_floorplan.tcl", None, 1, ["spares/kinds"], EVERY),
    ("spare_far_top.def", "snoop_filter", "good_top_floorplan.tcl", None, 1, ["spares/spread"], EVERY),
]

# A change that names the spares it took: (case, spares named, exit code, checks that must fail)
TAKEN_RUNS = [
    ("spare_output_top.def", ["spare_g02_inv_0"], 0, []),
    ("spare_input_top.def", ["spare_g04_nand2_0"], 0, []),
    ("spare_output_top.def", ["spare_g04_nand2_0"], 1, ["spares/outputs"]),
    ("spares_top.def", ["spare_g30_inv_0", "spare_g02_tie"], 1, ["spares/taken"]),
]

# The released pins that the top must keep: (case, table, exit code, checks that must fail)
PIN_RUNS = [
    ("spares_top.def", "pins_top.tsv", 0, []),
    ("pin_moved_top.def", "pins_top.tsv", 1, ["pins/released"]),
    ("pin_layer_top.def", "pins_top.tsv", 1, ["pins/released"]),
    ("spares_top.def", "no_such.tsv", 2, ["unreadable"]),
]

# Either level against its released pins and macros: (case, level, pin table, macro table, exit code, checks that
# must fail, checks that must pass). The slice cases are broken elsewhere, so only the tables' items must pass.
RELEASE_RUNS = [
    ("bad_slice.def", "snoop_slice", "pins_slice.tsv", "macros_slice.tsv", 1, SLICE, ["pins/released", "macros/released"]),
    ("pin_moved_slice.def", "snoop_slice", "pins_slice.tsv", "macros_slice.tsv", 1, ["pins/released"], ["macros/released"]),
    ("pin_layer_slice.def", "snoop_slice", "pins_slice.tsv", "macros_slice.tsv", 1, ["pins/released"], ["macros/released"]),
    ("macro_moved_slice.def", "snoop_slice", "pins_slice.tsv", "macros_slice.tsv", 1, ["macros/released"], ["pins/released"]),
    ("count_slice.def", "snoop_slice", "pins_slice.tsv", "macros_slice.tsv", 1, ["macros/count", "macros/released"],
     ["pins/released"]),
    ("spares_top.def", "snoop_filter", "pins_top.tsv", "macros_top.tsv", 0, [], EVERY),
    ("macro_moved_top.def", "snoop_filter", "pins_top.tsv", "macros_top.tsv", 1, ["macros/released"], EVERY),
    ("macro_turned_top.def", "snoop_filter", "pins_top.tsv", "macros_top.tsv", 1, ["macros/released", "slices/orientation"], EVERY),
    ("macro_missing_top.def", "snoop_filter", "pins_top.tsv", "macros_top.tsv", 1,
     ["macros/released", "slices/placed", "scan/slices"], EVERY),
    ("macro_new_top.def", "snoop_filter", "pins_top.tsv", "macros_top.tsv", 1, ["macros/released"], EVERY),
    ("spares_top.def", "snoop_filter", None, "no_such.tsv", 2, ["unreadable"], []),
]

# Clock gates against the registers they clock: (case, exit code, checks that must fail)
GATE_RUNS = [
    ("gates_top.def", 0, []),
    ("gate_far_top.def", 1, ["gates/near"]),
    ("gate_idle_top.def", 1, ["gates/near"]),
]


def main():
    faults = []
    runs = [entry + ([], None, None) for entry in RUNS]
    runs += [(case, "snoop_filter", "good_top_floorplan.tcl", None, code, failing, EVERY, taken, None, None)
             for case, taken, code, failing in TAKEN_RUNS]
    runs += [(case, "snoop_filter", "good_top_floorplan.tcl", None, code, failing, EVERY, [], table, None)
             for case, table, code, failing in PIN_RUNS]
    runs += [(case, level, "floorplan.tcl" if level == "snoop_slice" else "good_top_floorplan.tcl", None, code, failing,
              passing, [], table, macros) for case, level, table, macros, code, failing, passing in RELEASE_RUNS]
    runs += [(case, "snoop_filter", "good_top_floorplan.tcl", None, code, failing, EVERY, [], None, None)
             for case, code, failing in GATE_RUNS]
    for case, level, settings, placed, code, failing, passing, taken, table, macros in runs:
        command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", level,
                   "--def", str(CASES / case), "--lef", str(CASES / "cells.lef"), str(CASES / "spares.lef"),
                   str(CASES / "gates.lef"), "--flow-mk", str(CASES / "flow.mk"), "--floorplan", str(CASES / settings)]
        if placed:
            command += ["--placed", str(CASES / placed)]
            case = f"{case} against {placed}"
        if table:
            command += ["--pins", str(CASES / table)]
            case = f"{case} against {table}"
        if macros:
            command += ["--macros", str(CASES / macros)]
            case = f"{case} against {macros}"
        if taken:
            command += ["--taken", *taken]
            case = f"{case} with {' '.join(taken)} taken"
        run = subprocess.run(command, capture_output=True, text=True, timeout=120)
        failed = {line.split()[1].rstrip(":") for line in run.stdout.splitlines() if line.startswith("FAIL ")}
        passed = {line.split()[1].rstrip(":") for line in run.stdout.splitlines() if line.startswith("PASS ")}
        missed = [name for name in failing if name not in failed]
        if passing is EVERY:
            wrong = sorted(failed - set(failing))
        else:
            wrong = [name for name in passing if name not in passed]
        if run.returncode != code:
            faults.append(f"{case}: exit {run.returncode}, expected {code}")
        if missed:
            faults.append(f"{case}: passed where it must fail: {', '.join(missed)}")
        if wrong:
            faults.append(f"{case}: did not pass where it must: {', '.join(wrong)}")
        if run.stderr.strip():
            faults.append(f"{case}: {run.stderr.strip().splitlines()[-1]}")
        print(f"{'ok' if run.returncode == code and not missed and not wrong else 'WRONG'} {case}: exit {run.returncode}, "
              f"{len(failed)} checks failed" + (f" ({', '.join(sorted(failed))})" if 0 < len(failed) <= 5 else ""))
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"FLOORPLAN CHECK TEST {'FAIL' if faults else 'PASS'}: {len(runs)} runs, "
          f"{sum(1 for entry in runs if entry[4] != 0)} of them on broken input")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
