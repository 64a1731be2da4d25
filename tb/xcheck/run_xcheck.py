#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time
import tomllib

TOP = "xcheck_tb"
BENCH = "tb/xcheck/xcheck_tb.sv"
CELL_MODELS = "platforms/asap7/verilog/stdcell"


def judge(text, returncode):
    """Return the reasons that fail a run, empty for a pass."""
    lines = [line.strip() for line in text.splitlines()]
    marks = [line for line in lines if line.startswith("XCHECK")]
    reasons = []
    if returncode != 0:
        reasons.append(f"exit code {returncode}")
    outputs = sorted({line.split()[3].rstrip(":") for line in marks
                      if line.startswith("XCHECK unknown output ")})
    if outputs:
        reasons.append("unknown control outputs: " + " ".join(outputs))
    elif any(line.startswith("XCHECK unknown ") for line in marks):
        reasons.append("unknown control outputs reported")
    if not marks or marks[-1] != "XCHECK PASS":
        reasons.append("the run did not end with XCHECK PASS")
    return reasons


def macro_models(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    # Included files add their macros too; a configuration names them from the project's root.
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    models = [model for name in included for model in macro_models(name)]
    return models + [model for macro in config.get("macro", []) for model in macro.get("model", [])]


def cell_models(out):
    """The kit's cell models for every threshold the netlists use.

    The kit ships RVT models only, with the physical-only cells in empty.v.
    The L and SL cells have the same functions, so their models are the RVT
    ones with the suffix renamed, written to out.
    """
    source = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELL_MODELS
    files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
    if not all(path.exists() for path in files):
        sys.exit(f"run_xcheck: no cell models in {source}")
    out.mkdir(parents=True, exist_ok=True)
    models = [str(path) for path in files]
    for threshold in ("L", "SL"):
        for path in files:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", path.read_text())
            name = path.name.replace("_RVT_", f"_{threshold}VT_")
            copy = out / (name if name != path.name else f"empty_{threshold}VT.v")
            copy.write_text(text)
            models.append(str(copy))
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="four-state simulator command with {files}, {top} and {seed}")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/snoop_filter.toml", help="names the macro models")
    parser.add_argument("--out", default="build/xcheck/rtl")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--netlist", nargs="*",
                        help="gate-level run: these netlists in place of the RTL, with the kit's cell models")
    parser.add_argument("--bench", default=BENCH, help="the four-state bench, by default the released one")
    parser.add_argument("--plusarg", action="append", default=[], help="one more plusarg for the run")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for compile and run")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # FILE LIST
    if args.netlist:
        sources = cell_models(out / "cells") + list(args.netlist)
    else:
        sources = list(design["files"])
    sources += macro_models(args.config) + [args.bench]
    missing = [name for name in sources if not pathlib.Path(name).exists()]
    if missing:
        print("XCHECK FAIL: missing sources: " + " ".join(missing))
        sys.exit(1)
    includes = design.get("inc", [])
    file_list = out / "files.f"
    file_list.write_text("".join(f"+incdir+{path}\n" for path in includes) +
                         "".join(f"{path}\n" for path in sources))

    # RUN
    command = shlex.split(args.sim.format(files=file_list, top=TOP, seed=args.seed)) + args.plusarg
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        text = result.stdout + result.stderr
        reasons = judge(text, result.returncode)
    except subprocess.TimeoutExpired as timeout:
        text = timeout.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        reasons = [f"timed out after {args.timeout} s"]
    except FileNotFoundError as error:
        text = str(error)
        reasons = [f"the simulator could not start: {error}"]
    seconds = time.monotonic() - start
    (out / "sim.log").write_text(text)

    # VERDICT
    for line in text.splitlines():
        if line.startswith("XCHECK"):
            print(line)
    if reasons:
        print(f"XCHECK FAIL ({seconds:.0f} s, log {out / 'sim.log'}): " + "; ".join(reasons))
        sys.exit(1)
    print(f"XCHECK run passed in {seconds:.0f} s, log {out / 'sim.log'}")


if __name__ == "__main__":
    main()
