#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    if path.is_dir():
        for item in sorted(path.rglob("*")):
            if item.is_file():
                hasher.update(str(item.relative_to(path)).encode())
                hasher.update(item.read_bytes())
    else:
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def main():
    stamp = pathlib.Path(sys.argv[1])
    names = sys.argv[2:]
    lines = []
    if names[:1] == ["--text"]:
        lines.append(hashlib.sha256(names[1].encode()).hexdigest() + "  settings\n")
        names = names[2:]
    for name in names:
        path = pathlib.Path(name)
        if not path.exists():
            sys.exit(f"stamp: {name} is missing")
        lines.append(f"{digest(path)}  {name}\n")

    # The stamp keeps its date while the digests stay the same, so make redoes a stage only when the
    # content of what it reads has changed.
    text = "".join(lines)
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


main()
