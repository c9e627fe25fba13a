#!/usr/bin/env python3
"""Cells of a mapped late change, one Tcl list a line: master, name, pins and nets."""
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
if re.search(r"^\s*assign\b", text, flags=re.M):
    sys.exit("mapped netlist has assign statements, which no spare can carry")
cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, flags=re.S | re.M)
out = open(sys.argv[2], "w")
count = 0
for master, name, body in cells:
    if master in ("module", "input", "output", "wire"):
        continue
    pins = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)
    if not pins:
        sys.exit(f"cell {name} has no pins")
    fields = [master, name.lstrip("\\")] + [f"{pin} {{{net}}}" for pin, net in pins]
    out.write(" ".join(fields[:2]) + " {" + " ".join(fields[2:]) + "}\n")
    count += 1
if count == 0:
    sys.exit("no cells in the mapped netlist")
print(f"mapped cells: {count}")
