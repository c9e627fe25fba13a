#!/usr/bin/env python3
"""Copy of a netlist with one scan chain cut in its middle: the flop's SI is tied low."""
import re
import sys

netlist, order, chain, target = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

flops = []
with open(order) as lines:
    for line in lines:
        number, position, name = line.split(maxsplit=2)
        if number == chain and "/" not in name:
            flops.append(name.strip().replace("\\", ""))
if len(flops) < 3:
    sys.exit(f"chain {chain} has {len(flops)} own flops in {order}")
victim = flops[len(flops) // 2]

text = open(netlist).read()
instance = re.compile(r"(\\" + re.escape(victim) + r" +\(.*?\.SI\()([^)]*)(\))", re.DOTALL)
cut, count = instance.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"no SI of {victim} in {netlist}")
open(target, "w").write(cut)
print(f"chain {chain} cut at {victim}, flop {len(flops) // 2} of {len(flops)}")
