#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan"
OUT = ROOT / "build" / "scan" / "test"


def chain(index, result, text=""):
    return rf"^\s*{index}\s.*\b{result}\b.*{re.escape(text)}"


# (name, netlists, top, chains, extra arguments, exit code, lines that must appear)
RUNS = [
    ("good_block", ["good_block.v"], "scan_block", 2, [], 0,
     [r"^\s*0\s+3\s+1\s+true\s+PASS.*in 3 runs", r"^\s*1\s+3\s+0\s+inverted\s+PASS", "SCAN SHIFT PASS"]),
    ("good_top", ["good_top.v", "good_block.v"], "scan_top", 5, [], 0,
     [r"^\s*0\s+2\s+0\s+true\s+PASS", r"^\s*3\s+3\s+1\s+inverted\s+PASS.*via u_block1\.scan_in\[0\]",
      r"^\s*4\s+3\s+0\s+inverted\s+PASS.*via u_block1\.scan_in\[1\]", "SCAN SHIFT PASS: 5 chains"]),
    ("spare_apart", ["spare_apart.v"], "scan_block", 2, [], 0,
     [chain(0, "PASS"), chain(1, "PASS"), r"^Scan flops in scan_block: 7, on a chain 6, on none 0, .*spare flops set apart 1$",
      "SCAN SHIFT PASS"]),
    ("spare_on_chain", ["spare_on_chain.v"], "scan_block", 2, [], 1,
     [chain(0, "PASS"), r"^\s*1\s+4\s+0\s+true\s+PASS", r"spare flops set apart 0$",
      "FAIL coverage: scan_block: spare flops on a chain: spare_g00_flop_0"]),
    ("broken_link", ["broken_link.v"], "scan_block", 2, [], 1,
     [chain(0, "FAIL", "net q_open has 0 drivers"), chain(1, "PASS"), "FAIL coverage: scan_block: on no chain"]),
    ("swapped_ports", ["swapped_ports.v"], "scan_block", 2, [], 1,
     [chain(0, "FAIL", "starts at input scan_in[1]"), chain(1, "FAIL", "starts at input scan_in[0]")]),
    ("scan_enable_low", ["scan_enable_low.v"], "scan_block", 2, [], 1,
     [chain(0, "PASS"), chain(1, "FAIL", "first mismatch")]),
    ("open_clock", ["open_clock.v"], "scan_block", 2, [], 1,
     [chain(0, "FAIL", "unknown bits after the flush"), chain(1, "PASS")]),
    ("loose_flop", ["loose_flop.v"], "scan_block", 2, [], 1,
     [chain(0, "PASS"), chain(1, "PASS"), r"FAIL coverage: scan_block: on no chain: flop_c"]),
    ("through_logic", ["through_logic.v"], "scan_block", 2, [], 1,
     [chain(1, "FAIL", "passes through NAND2x1_ASAP7_75t_R _101_ pin Y")]),
    ("no_lockup", ["no_lockup.v"], "scan_block", 2, [], 1,
     [chain(0, "FAIL", "pclk +1 ns: first mismatch"), chain(1, "PASS")]),
    ("high_latch", ["high_latch.v"], "scan_block", 2, [], 1,
     [chain(0, "FAIL", "pclk +1 ns: first mismatch"), chain(1, "PASS")]),
    ("loop", ["loop.v"], "scan_block", 2, [], 1, [chain(1, "FAIL", "loop at net q_5")]),
    ("unparsed", ["unparsed.v"], "scan_block", 2, [], 2, [r"UNREADABLE .*unparsed\.v:\d+: unexpected character '~'"]),
    ("unknown_cell", ["unknown_cell.v"], "scan_block", 2, [], 2,
     [r"UNREADABLE cells without a model: NAND2x1_ASAP7_75t_X"]),
    ("missing_netlist", ["no_such.v"], "scan_block", 2, [], 2, [r"UNREADABLE .*no_such\.v is missing"]),
    ("wrong_width", ["good_block.v"], "scan_block", 3, [], 2, [r"UNREADABLE scan_in of scan_block is 2 bits wide"]),
    ("broken_at_run", ["good_block.v"], "scan_block", 2, ["--break-chain", "1"], 1,
     [chain(0, "PASS"), chain(1, "FAIL", "output follows 2 flops true")]),
    ("simulator_fails", ["good_block.v"], "scan_block", 2, ["--sim", "false {files} {top}"], 1,
     [chain(0, "FAIL", "simulator exit 1"), chain(1, "FAIL", "simulator exit 1")]),
    ("simulator_silent", ["good_block.v"], "scan_block", 2, ["--sim", "true {files} {top}"], 1,
     [chain(0, "FAIL", "simulator printed 0 of")]),
    ("no_simulator", ["good_block.v"], "scan_block", 2, ["--sim", ""], 1,
     [chain(0, "FAIL", "no simulator command given")]),
]


def run_checker(netlists, top, chains, extra, models, sim, out):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--top", top, "--chains", str(chains),
               "--out", str(out), "--sim", sim]
    for netlist in netlists:
        command += ["--netlist", str(netlist)]
    command += models + extra
    return subprocess.run(command, capture_output=True, text=True, timeout=1200)


def judge(name, run, code, patterns, faults):
    lines = run.stdout.splitlines()
    missed = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    if run.returncode != code:
        faults.append(f"{name}: exit {run.returncode}, expected {code}")
    for pattern in missed:
        faults.append(f"{name}: no line matches {pattern}")
    if run.stderr.strip():
        faults.append(f"{name}: {run.stderr.strip().splitlines()[-1]}")
    print(f"{'ok' if run.returncode == code and not missed else 'WRONG'} {name}: exit {run.returncode}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--macros", action="append", default=[])
    parser.add_argument("--slice", help="routed slice netlist, shifted once with one chain broken at run time")
    args = parser.parse_args()
    if not args.sim.strip():
        print("SCAN SHIFT TEST FAIL: no simulator command")
        return 1
    if not args.cells:
        print("SCAN SHIFT TEST FAIL: no cell models")
        return 1
    models = [word for path in args.cells for word in ("--cells", path)]
    faults = []
    runs = 0
    for name, netlists, top, chains, extra, code, patterns in RUNS:
        # A --sim among the extra arguments comes last, so it takes the place of the real one.
        run = run_checker([CASES / netlist for netlist in netlists], top, chains, extra, models, args.sim, OUT / name)
        judge(name, run, code, patterns, faults)
        runs += 1

    # The real slice, with one flop of chain 5 bypassed in the simulated copy only.
    if args.slice:
        models += [word for path in args.macros for word in ("--macros", path)]
        run = run_checker([Path(args.slice)], "snoop_slice", 12, ["--break-chain", "5"], models, args.sim,
                          OUT / "slice_broken")
        others = [chain(index, "PASS") for index in range(12) if index != 5]
        judge("slice_broken", run, 1, others + [chain(5, "FAIL", "first mismatch"), "SCAN SHIFT FAIL: 1 of 12"], faults)
        runs += 1

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"SCAN SHIFT TEST {'FAIL' if faults else 'PASS'}: {runs} runs")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
