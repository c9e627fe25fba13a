#!/usr/bin/env python3
"""Pairs the spare flip-flops that a metal-only change took with the
registers that they now hold, by name. A spare keeps its own name in the
layout, and the equivalence checks pair registers by name, so either the
check's copy of the routed netlist names each spare after its register
(--registers), or a copy of the resynthesized netlist names each register
after its spare (--spares)."""
import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("--registers", "--spares"):
    sys.exit("usage: spare_register_names.py --registers|--spares SPARE_CHOICE NETLIST TARGET")
mode, choice_path, netlist_path, target_path = sys.argv[1:]
pairs = []
for line in open(choice_path):
    fields = line.split()
    if len(fields) == 4 and fields[2].endswith("_sticky"):
        lane, register, spare = int(fields[1]), fields[2], fields[3]
        pairs.append((spare, f"\\g_lane[{lane}].u_lane.product_{register}$_DFF_P_ "))
if not pairs:
    sys.exit(f"{choice_path}: no spare flip-flops taken")
text = open(netlist_path).read()
for spare, register in pairs:
    old, new = (spare, register) if mode == "--registers" else (register, spare)
    pattern = rf"^(\s*\w+\s+){re.escape(old)}(\s*\()"
    text, count = re.subn(pattern, lambda m: m.group(1) + new + m.group(2), text, flags=re.M)
    if count != 1:
        sys.exit(f"{netlist_path}: {count} instances of {old.strip()}")
open(target_path, "w").write(text)
print(f"spare_register_names: {len(pairs)} spare flip-flops paired with their registers by name ({mode[2:]})")
