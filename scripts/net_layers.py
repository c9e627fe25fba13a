#!/usr/bin/env python3
"""Routed length of nets by layer, and their vias by cut, from a DEF file.

Usage: net_layers.py DEF NET [NET ...]

For each NET (its name as the DEF writes it, escapes removed) prints the
wire length on each metal layer in um and the number of vias of each kind
(by the via's name as the DEF gives it). It fails on a DEF without a NETS
section, on a named net that the DEF does not have or has without wiring,
and on a routing statement that it does not understand.
"""
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_nets(path, wanted):
    units = None
    found = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"net_layers: {path} has no UNITS")
    units = int(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"net_layers: {path} has no NETS section")
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = unescape(statement.split()[1])
        if name not in wanted:
            continue
        layers = collections.Counter()
        vias = collections.Counter()
        for part in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
            part = re.split(r"\s\+\s", part)[0]
            fields = part.split(None, 1)
            layer, rest = fields[0], fields[1] if len(fields) > 1 else ""
            last = None
            skip = False
            for token in re.finditer(r"\([^)]*\)|[A-Za-z_][\w\[\]\.]*", rest):
                item = token.group(0)
                if skip:
                    # The box of a RECT patch, relative to the last point
                    skip = False
                    continue
                if item == "RECT":
                    skip = True
                    continue
                if item.startswith("("):
                    point = POINT.match(item)
                    if not point:
                        sys.exit(f"net_layers: not understood in {name}: {item}")
                    x, y = point.group(1), point.group(2)
                    if last is None:
                        last = (float(x), float(y))
                        continue
                    nx = last[0] if x == "*" else float(x)
                    ny = last[1] if y == "*" else float(y)
                    layers[layer] += (abs(nx - last[0]) + abs(ny - last[1])) / units
                    last = (nx, ny)
                elif item in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                    continue
                else:
                    vias[item] += 1
        if not layers and not vias:
            sys.exit(f"net_layers: {name} has no wiring in {path}")
        found[name] = (layers, vias)
    missing = [name for name in wanted if name not in found]
    if missing:
        sys.exit(f"net_layers: {path} has no net {missing[0]}")
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    wanted = [unescape(name) for name in sys.argv[2:]]
    nets = read_nets(sys.argv[1], set(wanted))
    for name in wanted:
        layers, vias = nets[name]
        metal = ", ".join(f"{layer} {length:.2f}" for layer, length in sorted(layers.items()))
        cuts = ", ".join(f"{via} x{count}" for via, count in sorted(vias.items()))
        print(f"{name}: {metal or 'no metal'} um; vias: {cuts or 'none'}")


if __name__ == "__main__":
    main()
