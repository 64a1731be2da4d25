#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

RAILS = ("VDD", "VSS")

# The whole supply budget, split 2.5% to the top and 0.5% to the slice (Design review, R10)
LIMIT_PCT = 3.0

# 0.31486 % (at most 0.5), 2.2 mV at u_plru.u_macro (39.555, 154.224)
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DROP_TEXT = re.compile(rf"^\s*({NUMBER})\s*%\s*\(at most ({NUMBER})\),\s*({NUMBER})\s*mV\s+at\s+"
                       rf"(?:(\S+)\s+)?\(\s*({NUMBER}),\s*({NUMBER})\s*\)\s*$")


class ReportError(Exception):
    pass


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_level(path, level):
    """Worst drop per rail of one level's sign-off report, with its location."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise ReportError(f"{level}: no report at {path}")
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"{level}: {path} cannot be read: {error}")
    if not isinstance(report, dict):
        raise ReportError(f"{level}: {path} is not a sign-off report")
    if report.get("top") != level:
        raise ReportError(f"{level}: {path} is the report of {report.get('top')!r}")
    if "ir" in (report.get("not_run") or []):
        raise ReportError(f"{level}: the ir check did not run ({path} lists it as not run)")

    check = (report.get("checks") or {}).get("ir")
    if not isinstance(check, dict):
        raise ReportError(f"{level}: {path} has no ir check")
    status = check.get("status")
    if status not in ("pass", "fail", "open"):
        notes = "; ".join(check.get("notes") or [])
        raise ReportError(f"{level}: the ir check did not run (status {status!r}{': ' + notes if notes else ''})")

    # ITEMS
    items = {item.get("name"): item for item in check.get("items") or [] if isinstance(item, dict)}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ReportError(f"{level}: the ir check has no item drop/{rail}")
        if item.get("status") not in ("pass", "fail"):
            raise ReportError(f"{level}: drop/{rail} has status {item.get('status')!r}: {item.get('text')!r}")
        text = item.get("text")
        match = DROP_TEXT.match(text) if isinstance(text, str) else None
        if not match:
            raise ReportError(f"{level}: drop/{rail} text cannot be read: {text!r}")
        try:
            percent, limit, millivolts = (finite(match.group(index)) for index in (1, 2, 3))
            finite(match.group(5))
            finite(match.group(6))
        except ValueError:
            raise ReportError(f"{level}: drop/{rail} text cannot be read: {text!r}")
        if percent < 0 or millivolts < 0:
            raise ReportError(f"{level}: drop/{rail} is negative: {text!r}")
        instance = f"{match.group(4)} " if match.group(4) else ""
        drops[rail] = {"percent": percent, "limit": limit, "mv": millivolts,
                       "where": f"{instance}({match.group(5)}, {match.group(6)})", "status": item["status"]}

    # FIGURES
    # The figure is the worse rail, so it must agree with the items to the text's precision.
    figure = (check.get("figures") or {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise ReportError(f"{level}: the ir check has no figure ir_drop_pct")
    worst = max(drop["percent"] for drop in drops.values())
    if abs(worst - value) > 1e-4 + 1e-4 * abs(value):
        raise ReportError(f"{level}: figure ir_drop_pct {value:.5f} differs from the worse rail {worst:.5f}")
    return status, drops


def main():
    parser = argparse.ArgumentParser(description="Sum the worst static drop of the slice and the top per rail.")
    parser.add_argument("--slice", default="build/signoff/snoop_slice/report.json")
    parser.add_argument("--top", default="build/signoff/snoop_filter/report.json")
    args = parser.parse_args()

    levels = {}
    errors = []
    for level, path in (("snoop_slice", args.slice), ("snoop_filter", args.top)):
        try:
            levels[level] = read_level(path, level)
        except ReportError as error:
            errors.append(str(error))
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print("ir-sum: FAIL, the sum cannot be formed")
        sys.exit(1)

    # SUM PER RAIL
    failed = False
    for rail in RAILS:
        slice_drop = levels["snoop_slice"][1][rail]
        top_drop = levels["snoop_filter"][1][rail]
        total = slice_drop["percent"] + top_drop["percent"]
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{rail}: snoop_slice {slice_drop['percent']:.5f} % + snoop_filter {top_drop['percent']:.5f} % "
              f"= {total:.5f} % (at most {LIMIT_PCT:.1f}) {verdict}; "
              f"{slice_drop['mv']:g} mV at {slice_drop['where']}, {top_drop['mv']:g} mV at {top_drop['where']}")
    for level, (status, _) in levels.items():
        if status != "pass":
            print(f"note: the ir check of {level} itself is {status}")
    print(f"ir-sum: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
