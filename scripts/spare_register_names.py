#!/usr/bin/env python3
"""Names the spare flip-flops that a metal-only change took after the
registers that they now hold, in a copy of the netlist for the equivalence
check: the check pairs registers by name, and a spare keeps its own name in
the layout."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spare_register_names.py SPARE_CHOICE NETLIST")
choice_path, netlist_path = sys.argv[1:]
names = {}
for line in open(choice_path):
    fields = line.split()
    if len(fields) == 4 and fields[2].endswith("_sticky"):
        lane, register, spare = int(fields[1]), fields[2], fields[3]
        names[spare] = f"\\g_lane[{lane}].u_lane.product_{register}$_DFF_P_ "
if not names:
    sys.exit(f"{choice_path}: no spare flip-flops taken")
text = open(netlist_path).read()
for spare, register in names.items():
    text, count = re.subn(rf"^(\s*SDFH\w+\s+){re.escape(spare)}(\s*\()", lambda m: m.group(1) + register + m.group(2),
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"{netlist_path}: {count} instances of {spare}")
open(netlist_path, "w").write(text)
print(f"spare_register_names: {len(names)} spare flip-flops named after their registers")
