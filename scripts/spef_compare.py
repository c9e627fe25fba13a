#!/usr/bin/env python3
"""Compares two parasitics files of one routed level, net by net.

Usage: spef_compare.py FLOW.spef SIGNOFF.spef [NET ...]

Reads both files (IEEE 1481 SPEF as the router and the sign-off run write
them: name map, *D_NET with total capacitance, *CONN, *CAP and *RES) and
prints, for the nets that carry a pin of a macro and for the others, the
number of nets, the median ratio of each net's total capacitance and total
resistance (second file over first) and the sums of both. Each NET named on
the command line is printed with its figures in both files: total and
coupling capacitance (fF), total resistance (ohm) and resistor count.

It fails on a file that it cannot read, on a line of a net's sections that
it does not understand, on nets found in one file only and on a net list
without a single net.
"""
import statistics
import sys


def parse(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
                names[fields[0]] = fields[1]
                continue
            if fields[0] == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: not understood: {line.strip()}")
                name = names.get(fields[1], fields[1])
                net = {"C": float(fields[2]), "R": 0.0, "resistors": 0, "coupling": 0.0, "macro": False}
                nets[name] = net
                section = "net"
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    sys.exit(f"{path}:{number}: {fields[0]} outside a net")
                section = fields[0]
                continue
            if fields[0] == "*END":
                net = None
                section = None
                continue
            if net is None:
                continue
            if section == "*CONN":
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    sys.exit(f"{path}:{number}: not understood: {line.strip()}")
                pin = fields[1]
                instance = pin.rpartition(":")[0]
                instance = names.get(instance, instance)
                if "u_macro" in instance:
                    net["macro"] = True
            elif section == "*CAP":
                if len(fields) == 3:
                    pass
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3])
                else:
                    sys.exit(f"{path}:{number}: not understood: {line.strip()}")
            elif section == "*RES":
                if len(fields) != 4:
                    sys.exit(f"{path}:{number}: not understood: {line.strip()}")
                net["R"] += float(fields[3])
                net["resistors"] += 1
            else:
                sys.exit(f"{path}:{number}: not understood: {line.strip()}")
    if not nets:
        sys.exit(f"{path}: no net")
    return nets


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    first, second = parse(sys.argv[1]), parse(sys.argv[2])
    only = sorted(set(first) ^ set(second))
    if only:
        sys.exit(f"spef_compare: {len(only)} nets are in one file only, such as {only[0]}")
    print(f"first:  {sys.argv[1]}")
    print(f"second: {sys.argv[2]}")
    print(f"{'nets':<22} {'count':>7} {'C 2nd/1st':>10} {'R 2nd/1st':>10} {'C 1st pF':>9} {'C 2nd pF':>9} "
          f"{'coupling 1st':>13} {'coupling 2nd':>13}")
    for label, macro in (("with a macro pin", True), ("other", False), ("all", None)):
        group = [name for name in first if macro is None or first[name]["macro"] == macro]
        if not group:
            continue
        c_ratio = [second[n]["C"] / first[n]["C"] for n in group if first[n]["C"] > 0]
        r_ratio = [second[n]["R"] / first[n]["R"] for n in group if first[n]["R"] > 0]
        print(f"{label:<22} {len(group):>7} {statistics.median(c_ratio):>10.3f} {statistics.median(r_ratio):>10.3f} "
              f"{sum(first[n]['C'] for n in group):>9.3f} {sum(second[n]['C'] for n in group):>9.3f} "
              f"{sum(first[n]['coupling'] for n in group):>13.3f} {sum(second[n]['coupling'] for n in group):>13.3f}")
    for name in sys.argv[3:]:
        if name not in first:
            sys.exit(f"spef_compare: no net {name}")
        for label, nets in (("1st", first), ("2nd", second)):
            net = nets[name]
            print(f"net {name} {label}: C {net['C'] * 1000:.3f} fF, coupling {net['coupling'] * 1000:.3f} fF, "
                  f"R {net['R']:.1f} ohm in {net['resistors']} resistors")


if __name__ == "__main__":
    main()
