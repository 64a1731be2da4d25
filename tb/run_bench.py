#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time
import tomllib


def run_name(entry):
    return ",".join(word.lstrip("+") for word in shlex.split(entry))


def judge(log_text, returncode):
    lines = [line.strip() for line in log_text.splitlines() if line.strip()]
    # Verilator's own report follows $finish, each line starting with "- "
    while lines and lines[-1].startswith("- "):
        lines.pop()
    if returncode != 0:
        return f"exit code {returncode}"
    if not lines:
        return "no output"
    if any(line == "BENCH FAIL" for line in lines):
        return "BENCH FAIL"
    if any("%Error" in line or "Assertion failed" in line for line in lines):
        return "error reported"
    if lines[-1] != "BENCH PASS":
        return f"last line is not BENCH PASS: {lines[-1][:80]}"
    return None


def macro_models(config_path):
    if not config_path.exists():
        sys.exit(f"run_bench: {config_path} not found")
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    # Included files add their macros too; a configuration names them from the project's root.
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    models = [model for name in included for model in macro_models(pathlib.Path(name))]
    return models + [model for macro in config.get("macro", []) for model in macro.get("model", [])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", help="sign-off configuration that names the macro models")
    parser.add_argument("--out", default="build/bench")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="run the entries whose plusargs contain this text")
    parser.add_argument("--fourstate", help="command of a four-state simulator, with {files}, {top} and {seed}")
    parser.add_argument("--no-build", action="store_true", help="run the bench built last time")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    config = pathlib.Path(args.config or f"signoff/{design['top']}.toml")
    files = design["files"] + macro_models(config) + bench["files"]
    includes = design.get("inc", []) + bench.get("inc", [])
    defines = design.get("defines", []) + bench.get("defines", [])
    timescale = bench.get("timescale", "1ns/1ps")
    period = design["clocks"][0]["period_ns"]
    entries = bench["plusargs"]
    if args.only:
        entries = [entry for entry in entries if args.only in entry]
    if not entries:
        sys.exit("run_bench: no bench entry to run")
    missing = [name for name in files if not pathlib.Path(name).exists()]
    if missing:
        sys.exit("run_bench: missing sources: " + " ".join(missing))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # BUILD
    if args.fourstate:
        file_list = out / "files.f"
        file_list.write_text("".join(f"+incdir+{path}\n" for path in includes) +
                             "".join(f"+define+{name}\n" for name in defines) +
                             "".join(f"{path}\n" for path in files))
    elif args.no_build:
        if not (out / "obj" / "bench").exists():
            sys.exit(f"run_bench: no bench built in {out}")
    else:
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", timescale,
                   "-j", str(args.jobs), "--top-module", bench["top"], "-Mdir", str(out / "obj"), "-o", "bench"]
        command += [f"-I{path}" for path in includes] + [f"-D{name}" for name in defines] + files
        start = time.monotonic()
        with open(out / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            sys.exit(f"run_bench: the build failed, see {out / 'build.log'}")
        print(f"build {time.monotonic() - start:.0f} s")

    # RUNS
    failed = []
    total = 0.0
    for entry in entries:
        name = run_name(entry)
        plusargs = shlex.split(entry) + [f"+period_ns={period}"]
        if args.fourstate:
            seed = re.search(r"\+seed=(\d+)", entry)
            argv = shlex.split(args.fourstate.format(files=file_list, top=bench["top"],
                                                     seed=seed.group(1) if seed else "1")) + plusargs
        else:
            argv = [str(out / "obj" / "bench")] + plusargs
        start = time.monotonic()
        try:
            result = subprocess.run(argv, capture_output=True, text=True, timeout=600)
            text = result.stdout + result.stderr
            verdict = judge(text, result.returncode)
        except subprocess.TimeoutExpired as timeout:
            text = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
            verdict = "timed out after 600 s"
        seconds = time.monotonic() - start
        total += seconds
        (out / f"{name}.log").write_text(text)
        figures = [line.split(None, 1)[1] for line in text.splitlines() if line.startswith("FIGURE ")]
        cases = [line for line in text.splitlines() if line.startswith("CASE ") and line.split()[2] == "FAIL"]
        print(f"{'PASS' if verdict is None else 'FAIL'}  {name:48s} {seconds:6.1f} s  {'; '.join(figures)}")
        if verdict is not None:
            failed.append(name)
            print(f"      {verdict}")
            for line in cases:
                print(f"      {line}")

    print(f"total {total:.1f} s for {len(entries)} runs (the bench's budget is {bench.get('seconds')} s)")
    if failed:
        print("failed runs: " + " ".join(failed))
        sys.exit(1)
    if not args.only and not args.fourstate and bench.get("seconds") and total > bench["seconds"]:
        print("the runs took longer than the bench's budget")
        sys.exit(1)


if __name__ == "__main__":
    main()
