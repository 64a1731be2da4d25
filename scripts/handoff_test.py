#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys


def remove_lef_pin(text):
    match = re.search(r"^  PIN (\S+)\n(?:(?!  END ).*\n)*?  END \1\n", text, re.MULTILINE)
    name = match.group(1)
    if name in ("VDD", "VSS"):
        sys.exit("handoff test: the abstract's first pin is a supply pin")
    return text[:match.start()] + text[match.end():], name


def remove_liberty_pin(text):
    match = re.search(r'^    pin\("([^"]+)"\) \{\n', text, re.MULTILINE)
    depth = 0
    for index in range(match.end() - 2, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = text.index("\n", index) + 1
                return text[:match.start()] + text[end:], match.group(1)
    sys.exit("handoff test: the model's first pin group does not close")


def truncate(text):
    return text[:len(text) // 2], None


def misspell_port(text, port="test_mode"):
    broken, count = re.subn(rf"\[get_ports {port}\]", f"[get_ports {port}x]", text, count=1)
    if not count:
        sys.exit(f"handoff test: no [get_ports {port}] to misspell")
    return broken, f"{port}x"


def drop_output_budgets(text):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not (line.startswith("set_output_delay") and "host_*" in line)]
    if len(kept) == len(lines):
        sys.exit("handoff test: no output budget of the host link to drop")
    return "".join(kept), None


def run(name, command, broken, token):
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    log = pathlib.Path(broken).with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    faults = [line for line in result.stdout.splitlines() if line.startswith("CHECK FAIL")]
    named = [line for line in faults if token in line]

    # The read-back must fail, and on the fault that was made, not on some other.
    if result.returncode != 0 and named:
        print(f"PASS {name}: rejected, {named[0]}")
        return True
    if result.returncode == 0:
        print(f"FAIL {name}: accepted (see {log})")
    else:
        print(f"FAIL {name}: rejected, but no fault names {token} (see {log})")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sdcs", nargs="+", required=True)
    parser.add_argument("--check-views", required=True, help="command with {lef} and {libs}")
    parser.add_argument("--check-sdc", required=True, help="command with {sdc}")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Each broken copy keeps its file's name in a folder of its own, since a model's library is
    # named after its file.
    def broken_copy(source, breaker, label):
        source = pathlib.Path(source)
        text, name = breaker(source.read_text())
        target = out / f"{source.stem}_{label}" / source.name
        target.parent.mkdir(exist_ok=True)
        target.write_text(text)
        return str(target), name

    results = []

    # ABSTRACT
    lef, pin = broken_copy(args.lef, remove_lef_pin, "pin_removed")
    results.append(run(f"abstract without pin {pin}", args.check_views.format(lef=lef, libs=" ".join(args.libs)),
                       lef, pin))

    # TIMING MODELS
    for index, (breaker, label) in enumerate([(remove_liberty_pin, "pin_removed"), (truncate, "truncated")]):
        source = args.libs[index % len(args.libs)]
        liberty, pin = broken_copy(source, breaker, label)
        libs = [liberty if path == source else path for path in args.libs]
        what = f"without pin {pin}" if pin else "cut off at half its length"
        results.append(run(f"{pathlib.Path(source).name} {what}", args.check_views.format(lef=args.lef, libs=" ".join(libs)),
                           liberty, pin or liberty))

    # CONSTRAINTS
    for source in args.sdcs:
        sdc, port = broken_copy(source, misspell_port, "misspelled")
        results.append(run(f"{pathlib.Path(source).name} with port {port}", args.check_sdc.format(sdc=sdc), sdc, port))

    # An output budget dropped leaves the host link's outputs unconstrained.
    source = args.sdcs[0]
    sdc, _ = broken_copy(source, drop_output_budgets, "unbudgeted")
    results.append(run(f"{pathlib.Path(source).name} without the host outputs' budgets", args.check_sdc.format(sdc=sdc),
                       sdc, "endpoints: host_"))

    print(f"{sum(results)} of {len(results)} broken views rejected")
    if not all(results):
        sys.exit(1)


main()
