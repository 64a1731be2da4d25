#!/usr/bin/env python3
import pathlib
import subprocess
import sys

CASES = pathlib.Path("tests/cases/ir_sum")
OUT = pathlib.Path("build/irsum/test")

results = []


def report(case, level):
    return str(CASES / case / level / "report.json")


def run(slice_path, top_path):
    command = [sys.executable, "scripts/check_ir_sum.py", "--slice", slice_path, "--top", top_path]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect(name, slice_path, top_path, passes, *texts):
    code, output = run(slice_path, top_path)
    good = (code == 0) == passes and all(text in output for text in texts)
    results.append(good)
    print(f"{'PASS' if good else 'FAIL'}  {name}")
    if not good:
        print(f"      exit {code}, wanted {'0' if passes else 'non-zero'} and {texts}")
        print("      " + output.replace("\n", "\n      "))


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    broken = OUT / "broken.json"
    broken.write_text('{"name": "snoop_filter", "top": "snoop_filter", "checks": {"ir": ')
    good_slice = report("good", "snoop_slice")
    good_top = report("good", "snoop_filter")

    expect("good pair passes", good_slice, good_top, True,
           "VDD: snoop_slice 0.31486 % + snoop_filter 2.10000 % = 2.41486 % (at most 3.0) PASS",
           "VSS: snoop_slice 0.41057 % + snoop_filter 1.95714 % = 2.36771 % (at most 3.0) PASS", "ir-sum: PASS")
    expect("sum of exactly 3.0 % passes", report("edge", "snoop_slice"), report("edge", "snoop_filter"), True,
           "= 3.00000 % (at most 3.0) PASS")
    expect("VSS sum over 3 % fails", report("over", "snoop_slice"), report("over", "snoop_filter"), False,
           "VDD: snoop_slice 0.31486 % + snoop_filter 2.10000 % = 2.41486 % (at most 3.0) PASS",
           "VSS: snoop_slice 0.49000 % + snoop_filter 2.52000 % = 3.01000 % (at most 3.0) FAIL", "ir-sum: FAIL")
    expect("missing drop/VSS item fails", good_slice, report("missing_item", "snoop_filter"), False,
           "snoop_filter: the ir check has no item drop/VSS")
    expect("unparsable text fails", report("unparsable", "snoop_slice"), good_top, False,
           "snoop_slice: drop/VSS text cannot be read")
    expect("ir check not run fails", good_slice, report("not_run", "snoop_filter"), False,
           "snoop_filter: the ir check did not run")
    expect("ir check in error fails", good_slice, report("error", "snoop_filter"), False,
           "snoop_filter: the ir check did not run (status 'error'")
    expect("figure that disagrees with the items fails", good_slice, report("figure", "snoop_filter"), False,
           "differs from the worse rail")
    expect("missing report fails", good_slice, str(OUT / "no_such" / "report.json"), False,
           "snoop_filter: no report at")
    expect("broken JSON fails", good_slice, str(broken), False, "cannot be read")
    expect("levels swapped fail", good_top, good_slice, False, "is the report of 'snoop_filter'")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
