#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from run_xcheck import judge  # noqa: E402

CONTROL = {"host_req_credit", "host_rsp_valid", "host_bi_valid", "dev_req_ready", "dev_rsp_valid",
           "meta_req_valid", "apb_pready", "apb_pslverr"}

results = []


def expect(name, condition, detail=""):
    results.append(condition)
    print(f"{'PASS' if condition else 'FAIL'}  {name}" + (f": {detail}" if detail and not condition else ""))


def run(sim, out, *extra):
    command = [sys.executable, "tb/xcheck/run_xcheck.py", "--sim", sim, "--out", str(out), "--timeout", "120", *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def named_outputs(text):
    verdict = [line for line in text.splitlines() if line.startswith("XCHECK FAIL")]
    if not verdict or "unknown control outputs: " not in verdict[0]:
        return set()
    return set(verdict[0].split("unknown control outputs: ")[1].split(";")[0].split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="four-state simulator command with {files}, {top} and {seed}")
    parser.add_argument("--out", default="build/xcheck/test")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    # VERDICTS ON WRITTEN LOGS
    clean = "XCHECK initialization ended 271 cycles after release\nXCHECK PASS\n"
    expect("judge: clean log passes", judge(clean, 0) == [])
    expect("judge: non-zero exit fails", judge(clean, 1) != [])
    expect("judge: run cut short fails", judge("XCHECK initialization ended 271 cycles after release\n", 0) != [])
    expect("judge: empty log fails", judge("", 0) != [])
    named = "XCHECK unknown output dev_req_ready: 3 samples\nXCHECK PASS\n"
    reasons = judge(named, 0)
    expect("judge: unknown output fails and is named", any("dev_req_ready" in reason for reason in reasons), reasons)
    expect("judge: PASS not last fails", judge("XCHECK PASS\nXCHECK run ended before its last phase\n", 0) != [])

    # SIMULATOR MISSING
    code, text = run("no-such-simulator -f {files} --top {top} --seed {seed}", out / "no_simulator")
    expect("missing simulator fails", code != 0 and "could not start" in text, text[-300:])

    # RESET NEVER ASSERTED
    code, text = run(args.sim, out / "no_reset", "--plusarg", "+xcheck_no_reset")
    names = named_outputs(text)
    expect("no reset: run fails", code != 0, f"exit {code}")
    expect("no reset: unknown control outputs are named", bool(names) and names <= CONTROL | {"scan_out[11:0]"},
           text[-300:])
    expect("no reset: host_req_credit is among them", "host_req_credit" in names, sorted(names))

    # ONE OUTPUT FORCED UNKNOWN AFTER INITIALIZATION
    for name in ("host_rsp_data", "apb_prdata", "apb_pslverr", "dev_req_ready"):
        code, text = run(args.sim, out / f"force_{name}", "--plusarg", f"+xcheck_force_x={name}")
        expect(f"{name} forced unknown: run fails naming it", code != 0 and named_outputs(text) == {name},
               text[-300:])

    # RESET AS SPECIFIED
    code, text = run(args.sim, out / "reset")
    expect("reset: run passes", code == 0 and "XCHECK PASS" in text, text[-300:])

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
