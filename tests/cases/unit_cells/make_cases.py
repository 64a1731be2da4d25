#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent

# NAMED BUILD OF good.v
NAMES = [("  AND2x2_ASAP7_75t_R _7_ (", "  AND2x2_ASAP7_75t_R \\u_inflight._7_  ("),
         ("  INVx1_ASAP7_75t_R _8_ (", "  INVx1_ASAP7_75t_R \\g_queue[0].u_queue._8_  (")]

# (case, source, fault, replacements)
CASES = [
    ("good_named.v", "good.v", "its gates named by unit", NAMES),
    ("unparsed.v", "good.v", "a pin driven by an expression", [("    .A2(b[1]),", "    .A2(~b[1]),")]),
    ("no_unit_named.v", "good_named.v", "a gate of a module that no unit holds",
     [("\\u_inflight._7_", "\\u_mystery._7_")]),
    ("unknown_cell.v", "good.v", "a cell that is not in the kit", [("AO21x1_ASAP7_75t_R", "AO21x1_ASAP7_75t_X")]),
    ("unknown_cell_named.v", "good_named.v", "a cell that is not in the kit",
     [("AO21x1_ASAP7_75t_R", "AO21x1_ASAP7_75t_X")]),
    ("other_cells_named.v", "good_named.v", "one gate mapped to another cell",
     [("  AO21x1_ASAP7_75t_R _9_ (", "  OA21x2_ASAP7_75t_R _9_ (")]),
]


def main():
    for case, source, fault, replacements in CASES:
        text = (HERE / source).read_text()
        if text.startswith("// Made by"):
            text = text.split("\n", 1)[1]
        for old, new in replacements:
            if old not in text:
                raise SystemExit(f"{case}: '{old}' is not in {source}")
            text = text.replace(old, new)
        (HERE / case).write_text(f"// Made by make_cases.py from {source}: {fault}.\n{text}")

    # Cut inside the third instance, which has no end.
    lines = (HERE / "good.v").read_text().splitlines(keepends=True)
    (HERE / "truncated.v").write_text("// Made by make_cases.py from good.v: cut after 30 lines.\n" + "".join(lines[:30]))


if __name__ == "__main__":
    main()
