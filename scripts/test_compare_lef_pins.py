#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

CHECK = pathlib.Path(__file__).resolve().parent / "compare_lef_pins.py"


def first_pin(text, use="SIGNAL"):
    for match in re.finditer(r"^  PIN (\S+)\n(?:(?!  END ).*\n)*?  END \1\n", text, re.MULTILINE):
        if f"USE {use} ;" in match.group(0):
            return match
    sys.exit(f"test_compare_lef_pins: no {use} pin in the abstract")


def edit_pin(text, edit, use="SIGNAL"):
    match = first_pin(text, use)
    body = edit(match.group(0), match.group(1))
    if body == match.group(0):
        sys.exit(f"test_compare_lef_pins: the edit left pin {match.group(1)} as it was")
    return text[:match.start()] + body + text[match.end():], match.group(1)


# BROKEN COPIES
# Each returns the broken text and the name that the check must give.
def moved(text):
    def edit(body, name):
        return re.sub(r"RECT\s+(\S+)", lambda rect: f"RECT  {float(rect.group(1)) + 0.001:g}", body, count=1)
    return edit_pin(text, edit)


def relayered(text):
    def edit(body, name):
        layer = re.search(r"LAYER (M\d+) ;", body).group(1)
        return body.replace(f"LAYER {layer} ;", f"LAYER M{int(layer[1:]) + 1} ;", 1)
    return edit_pin(text, edit)


def removed(text):
    return edit_pin(text, lambda body, name: "")


def renamed(text):
    return edit_pin(text, lambda body, name: body.replace(f"PIN {name}\n", f"PIN {name}_x\n").replace(
        f"END {name}\n", f"END {name}_x\n"))


def turned(text):
    return edit_pin(text, lambda body, name: re.sub(r"DIRECTION \w+ ;", "DIRECTION INOUT ;", body, count=1))


def strap_lost(text):
    return edit_pin(text, lambda body, name: re.sub(r"^ +RECT [^\n]*\n", "", body, count=1, flags=re.MULTILINE),
                    use="POWER")


def truncated(text):
    return text[:len(text) // 2], "does not end"


CASES = [
    ("unchanged copy", lambda text: (text, None)),
    ("first signal pin moved by 1 nm", moved),
    ("first signal pin on the next layer up", relayered),
    ("first signal pin removed", removed),
    ("first signal pin renamed", renamed),
    ("first signal pin turned to INOUT", turned),
    ("power pin without one strap", strap_lost),
    ("abstract cut off at half its length", truncated),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="an abstract to break")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(args.lef).read_text()

    passed = 0
    for index, (label, breaker) in enumerate(CASES):
        broken, token = breaker(text)
        copy = out / f"case{index}.lef"
        copy.write_text(broken)
        result = subprocess.run([sys.executable, str(CHECK), args.lef, str(copy)], capture_output=True, text=True)
        copy.with_suffix(".log").write_text(result.stdout + result.stderr)
        faults = [line for line in result.stdout.splitlines() if line.startswith("CHECK FAIL")]

        # A broken copy must fail on the fault that was made; the unchanged one must pass.
        if token is None:
            good = result.returncode == 0 and not faults
        else:
            good = result.returncode != 0 and any(token in line for line in faults)
        passed += good
        verdict = "PASS" if good else "FAIL"
        detail = faults[0] if faults else f"exit {result.returncode}"
        print(f"{verdict} {label}: {detail}")

    print(f"{passed} passed, {len(CASES) - passed} failed")
    return 0 if passed == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
