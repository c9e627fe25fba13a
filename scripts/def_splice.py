#!/usr/bin/env python3
"""Put the wiring of some nets from one DEF into another.

Usage: def_splice.py TARGET_DEF SOURCE_DEF OUT_DEF [--replace NETS] [--add NETS]
       def_splice.py --gained OLD_DEF NEW_DEF NETS OUT_PREFIX

Each NETS file lists net names, one a line, as the database names them.
--replace: the net takes its whole entry in the NETS section of SOURCE_DEF
(connections and wiring) in place of its entry in TARGET_DEF; the two must
connect it alike.
--add: the net keeps its connections and wiring in TARGET_DEF and gains the
wiring of SOURCE_DEF, whose connections must be among the target's, but for
ports named NET__anchor, which stand for a piece of the target's wire.
Stretches of the added wiring that run along the target's wire on the same
layer, and vias on the target's vias, are left out: they add no metal, and wires lying on one another, with
the old wire's vias in their middle, are not joined by the reader that
orders a net's wire.
Every other line of TARGET_DEF is written unchanged.

--gained sorts the listed nets: one that OLD_DEF holds and that NEW_DEF
connects to the same pins and more goes to OUT_PREFIX.keep, with its new pins
in OUT_PREFIX.pins ('NET inst/pin ...'); every other one (a new net, or one
that lost a pin) goes to OUT_PREFIX.replace.

A listed net missing from a DEF, a replaced net of two pins or more without
wiring, connections that do not match as above, or a NETS section whose
count does not match its entries stops the script.
"""
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def nets_section(lines, path):
    """Each net's entry in the NETS section: first and last line."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        sys.exit(f"{path}: no NETS section")
    declared = int(lines[start].split()[1])
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END NETS")), None)
    if end is None:
        sys.exit(f"{path}: NETS section without END NETS")
    entries = {}
    i = start + 1
    while i < end:
        match = re.match(r"^\s*- (\S+)", lines[i])
        if not match:
            sys.exit(f"{path}:{i + 1}: line not understood in NETS: {lines[i].strip()}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if i >= end:
                sys.exit(f"{path}: net entry at line {first + 1} does not end")
        entries[unescape(match.group(1))] = (first, i)
        i += 1
    if len(entries) != declared:
        sys.exit(f"{path}: NETS declares {declared} nets and holds {len(entries)}")
    return entries


def split_entry(entry):
    """An entry's lines before its wiring, and its wiring, without the closing ';'."""
    lines = list(entry)
    lines[-1] = re.sub(r"\s*;\s*$", "", lines[-1])
    routed = next((i for i, line in enumerate(lines) if line.strip().startswith("+ ROUTED")), None)
    if routed is None:
        return lines, []
    if any(line.strip().startswith("+") and not line.strip().startswith("+ ROUTED")
           for line in lines[routed + 1:]):
        sys.exit(f"an entry with properties after its wiring: {lines[0].strip()}")
    return lines[:routed], lines[routed:]


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain_path(line):
    """A statement that is a wire through two points or more, with no via,
    rectangle, extension or width: (prefix, layer, points), else None."""
    match = re.match(r"^(\s*(?:\+ ROUTED|NEW)\s+)(M\d+)\s+((?:\(\s*\S+\s+\S+\s*\)\s*)+);?\s*$", line)
    if not match:
        return None
    prefix, layer, body = match.groups()
    points = []
    for x, y in POINT.findall(body):
        px = points[-1][0] if x == "*" and points else x
        py = points[-1][1] if y == "*" and points else y
        points.append((int(px), int(py)))
    if len(points) < 2 or any(a[0] != b[0] and a[1] != b[1] for a, b in zip(points, points[1:])):
        return None
    return prefix, layer, points


def path_line(prefix, layer, points):
    return prefix + layer + " " + " ".join(f"( {x} {y} )" for x, y in points)


def trim_along(old, added):
    """The added statements without the stretches of wire that run along an
    old wire of the same layer, and without the vias that stand on an old via
    of the same kind. The router draws such stretches where it reaches a port
    over the old wire; they add no metal, and wires that lie on one another,
    with the old wire's vias in their middle, are not joined by the reader
    that orders a net's wire. Returns the statements and the count of
    stretches and vias taken out."""
    runs = {}
    for line in old:
        path = plain_path(line)
        if path is None:
            continue
        _, layer, points = path
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                runs.setdefault((layer, "x", x1), []).append((min(y1, y2), max(y1, y2)))
            else:
                runs.setdefault((layer, "y", y1), []).append((min(x1, x2), max(x1, x2)))
    # Vias of the old wire, by name and place: the router puts one where it
    # reaches the port over an old via, and two cuts on one spot read as a
    # short
    def via_at(line):
        match = re.match(r"^\s*(?:\+ ROUTED|NEW)\s+M\d+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;?\s*$", line)
        if not match or match.group(3) == "RECT":
            return None
        return match.group(3), int(match.group(1)), int(match.group(2))

    old_vias = {via_at(line) for line in old} - {None}
    out, trimmed = [], 0
    for line in added:
        if via_at(line) in old_vias:
            trimmed += 1
            continue
        path = plain_path(line)
        if path is None:
            out.append(line)
            continue
        prefix, layer, points = path
        new_prefix = re.sub(r"\+ ROUTED", "NEW", prefix)
        pieces = []
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                key, low, high = (layer, "x", x1), min(y1, y2), max(y1, y2)
            else:
                key, low, high = (layer, "y", y1), min(x1, x2), max(x1, x2)
            spans = [(low, high)]
            for a, b in runs.get(key, []):
                cut = []
                for c, d in spans:
                    if b <= c or a >= d:
                        cut.append((c, d))
                        continue
                    trimmed += 1
                    if c < a:
                        cut.append((c, a))
                    if b < d:
                        cut.append((b, d))
                spans = cut
            for c, d in spans:
                pieces.append([(x1, c), (x1, d)] if key[1] == "x" else [(c, y1), (d, y1)])
        if len(pieces) == 1 and len(points) == 2 and set(pieces[0]) == set(points):
            out.append(line)
            continue
        out += [path_line(new_prefix, layer, piece) for piece in pieces]
    if out and not out[0].strip().startswith("+ ROUTED") and added and added[0].strip().startswith("+ ROUTED"):
        out[0] = re.sub(r"^(\s*)NEW", r"\1+ ROUTED", out[0], count=1)
    return out, trimmed


def connections(entry):
    head, _ = split_entry(entry)
    text = " ".join(line.strip() for line in head)
    return sorted(unescape(f"{inst}/{pin}") for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text))


def read_names(path, allow_empty=False):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names and not allow_empty:
        sys.exit(f"{path}: no net")
    return names


def gained(old_path, new_path, nets_path, prefix):
    old = open(old_path).read().splitlines()
    new = open(new_path).read().splitlines()
    old_entries, new_entries = nets_section(old, old_path), nets_section(new, new_path)
    keep, pins, replace = [], [], []
    for name in read_names(nets_path):
        if name not in new_entries:
            sys.exit(f"net {name} is missing from {new_path}")
        after = set(connections(new[new_entries[name][0]:new_entries[name][1] + 1]))
        before = set()
        if name in old_entries:
            before = set(connections(old[old_entries[name][0]:old_entries[name][1] + 1]))
        if before and before < after:
            keep.append(name)
            pins.append(" ".join([name] + sorted(after - before)))
        else:
            replace.append(name)
    for suffix, lines in (("keep", keep), ("pins", pins), ("replace", replace)):
        with open(f"{prefix}.{suffix}", "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    print(f"def_splice: {len(keep)} nets only gained pins, {len(replace)} others")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "--gained":
        gained(*sys.argv[2:])
        return
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    target_path, source_path, out_path = sys.argv[1:4]
    lists = {"--replace": [], "--add": []}
    options = sys.argv[4:]
    if len(options) % 2:
        sys.exit(__doc__)
    for option, path in zip(options[::2], options[1::2]):
        if option not in lists:
            sys.exit(__doc__)
        lists[option] += read_names(path, allow_empty=True)
    if not lists["--replace"] and not lists["--add"]:
        sys.exit("no net to splice")
    target = open(target_path).read().splitlines()
    source = open(source_path).read().splitlines()
    target_entries = nets_section(target, target_path)
    source_entries = nets_section(source, source_path)
    if set(lists["--replace"]) & set(lists["--add"]):
        sys.exit("a net is both replaced and added to")
    change = {}
    joins = 0
    for mode, names in lists.items():
        for name in names:
            if name not in target_entries or name not in source_entries:
                sys.exit(f"net {name} is missing from {target_path if name not in target_entries else source_path}")
            t_first, t_last = target_entries[name]
            s_first, s_last = source_entries[name]
            t_entry, s_entry = target[t_first:t_last + 1], source[s_first:s_last + 1]
            t_pins, s_pins = connections(t_entry), connections(s_entry)
            s_head, s_wire = split_entry(s_entry)
            if mode == "--replace":
                if t_pins != s_pins:
                    sys.exit(f"net {name}: the two DEFs connect it differently")
                if len(s_pins) > 1 and not s_wire:
                    sys.exit(f"net {name}: no wiring in {source_path}")
                entry = s_entry
            else:
                s_pins = [pin for pin in s_pins if pin != f"PIN/{name}__anchor"]
                if not set(s_pins) <= set(t_pins):
                    sys.exit(f"net {name}: {source_path} connects pins that {target_path} does not")
                if not s_wire:
                    sys.exit(f"net {name}: no wiring in {source_path}")
                t_head, t_wire = split_entry(t_entry)
                added, count = trim_along(t_wire, s_wire)
                joins += count
                if t_wire and added:
                    added[0] = re.sub(r"\+ ROUTED", "NEW", added[0], count=1)
                entry = t_head + t_wire + added
                entry[-1] = entry[-1].rstrip() + " ;"
            change[t_first] = (t_last, entry)
    out = []
    i = 0
    while i < len(target):
        if i in change:
            last, entry = change[i]
            out.extend(entry)
            i = last + 1
        else:
            out.append(target[i])
            i += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"def_splice: {len(lists['--replace'])} nets replaced and {len(lists['--add'])} added to "
          f"from {source_path} into {out_path}; {joins} stretches and vias of added wiring on old wiring taken out")


if __name__ == "__main__":
    main()
