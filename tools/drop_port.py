#!/usr/bin/env python3
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

# PORT LIST
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {port} is no port of {source}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

# DECLARATION
# The port becomes a plain wire, so the cells that drove it keep their connections.
text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
if count != 1:
    sys.exit(f"drop_port: {port} is declared {count} times in {source}")
open(target, "w").write(text)
