#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy, emptied first")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    shutil.copy("design.json", out / "design.json")

    # A patch must apply exactly: no fuzz, no offset left unreported.
    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout:
            sys.exit(f"eco_source: {patch} does not apply exactly\n{result.stderr}")

    # The copy's design description names the copy's files, from the project's root.
    def rooted(name):
        return str(out / name) if name.startswith(("rtl/", "tb/")) else name

    design = json.loads((out / "design.json").read_text())
    design["files"] = [rooted(name) for name in design["files"]]
    design["bench"]["files"] = [rooted(name) for name in design["bench"]["files"]]
    design["model"] = rooted(design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


main()
