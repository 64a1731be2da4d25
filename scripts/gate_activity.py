#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

BIND = "sim/power/gate_activity.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/gate_activity")
    parser.add_argument("--run", default="workload", help="bench entry whose plusargs contain this text")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--log", help="read this run log instead of running the bench")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if args.log:
        log = pathlib.Path(args.log)
    else:
        out.mkdir(parents=True, exist_ok=True)
        for stale in (out / "bench").glob("*.log"):
            stale.unlink()
        design = json.loads(pathlib.Path("design.json").read_text())
        design["bench"]["files"] = design["bench"]["files"] + [BIND]
        (out / "design.json").write_text(json.dumps(design, indent=2))
        # The counts print after $finish, so the bench's own verdict, which wants BENCH PASS last, is
        # taken from the lines before them below.
        subprocess.run([sys.executable, "tb/run_bench.py", "--design", str(out / "design.json"),
                        "--config", "signoff/snoop_filter.toml", "--out", str(out / "bench"),
                        "--jobs", str(args.jobs), "--only", args.run])
        logs = [path for path in (out / "bench").glob("*.log") if args.run in path.name and path.name != "build.log"]
        if len(logs) != 1:
            sys.exit(f"gate_activity: expected one run log for {args.run}, found {len(logs)}")
        log = logs[0]

    # VERDICT
    lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
    before = [line for line in lines if not line.startswith("GATE ") and not line.startswith("- ")]
    if not before or before[-1] != "BENCH PASS" or any(line == "BENCH FAIL" or "%Error" in line for line in lines):
        sys.exit(f"gate_activity: the run in {log} did not pass")

    # GATES
    gates = []
    for line in log.read_text().splitlines():
        if not line.startswith("GATE "):
            continue
        match = re.fullmatch(r"GATE (\S+)\.u_activity (\d+) (\d+)", line)
        if not match:
            sys.exit(f"gate_activity: unparsed line: {line}")
        path = match.group(1).split(".", 2)[2]
        gates.append((path, int(match.group(2)), int(match.group(3))))
    if not gates:
        sys.exit(f"gate_activity: no gate counts in {log}")
    if any(edges == 0 for _, _, edges in gates):
        sys.exit("gate_activity: a gate saw no clock edge")

    # GROUPS
    # A group is a gate's path with the indexes of its generate blocks
    # taken out, so that the slots of one queue fall together.
    groups = collections.defaultdict(list)
    for path, open_edges, edges in gates:
        groups[re.sub(r"\[\d+\]", "[*]", path)].append(open_edges / edges)
    print(f"{'group':64s} {'gates':>5s} {'mean %':>7s} {'min %':>7s} {'max %':>7s}")
    for name in sorted(groups):
        shares = groups[name]
        print(f"{name:64s} {len(shares):5d} {100 * sum(shares) / len(shares):7.2f} "
              f"{100 * min(shares):7.2f} {100 * max(shares):7.2f}")
    total = sum(open_edges for _, open_edges, _ in gates) / sum(edges for _, _, edges in gates)
    print(f"{len(gates)} gates, open at {100 * total:.2f}% of their clock edges, from {log}")


if __name__ == "__main__":
    main()
