#!/usr/bin/env python3
"""Setup or hold slack of a timing run, sorted by endpoint class.

Usage: endpoint_classes.py [--hold] LEVEL REPORT [REPORT ...]

LEVEL is slice, top or flat. Each REPORT is either the per-endpoint table of
a sign-off timing run (timing/MODE/CORNER/sta.tsv: lines 'slack max setup ...
SLACK ENDPOINT STARTPOINT', times in ns) or an endpoint dump of the project's
own timer (scripts/endpoint_slacks.tcl: lines 'ENDPOINT SLACK_PS ENDPOINT
STARTPOINT'). Every endpoint counts once, at its worst slack. The table
gives each class's endpoint count, failing endpoints, worst slack and total
negative slack in ps. A line of a report that is neither read nor known to be
irrelevant stops the script, as does a report with no endpoint.

With --hold the table gives hold slack, from the own timer's dump alone
(scripts/endpoint_slacks.tcl with CHECK=hold: lines 'HOLD_ENDPOINT ...'); a
setup line in a hold reading, or a hold line in a setup reading, stops it.
"""
import re
import sys

# Classes in the order of the table; the first rule that matches wins. Each
# rule sees the endpoint and the startpoint without the slice copy's prefix.
MEMORY_PIN = re.compile(r"\.u_macro/")


def strip_copy(name):
    return re.sub(r"^u_slice\d+/", "", name)


def in_slice(name):
    return re.match(r"^u_slice\d+/", name) is not None


def classify(level, end, start):
    """Class of one endpoint."""
    if level == "top":
        # The slice is a hardened block here: its pins are ports of the hop
        if in_slice(end) or in_slice(start):
            return "slice hops (slice pins)"
        return top_class(end, start)
    if level == "flat" and not (in_slice(end) or in_slice(start)):
        return top_class(end, start)
    if level == "flat" and in_slice(end) != in_slice(start):
        return "slice hops (top to slice)" if in_slice(end) else "slice hops (slice to top)"
    if level == "flat" and in_slice(end) and in_slice(start):
        if re.match(r"^(u_slice\d+)/", end).group(1) != re.match(r"^(u_slice\d+)/", start).group(1):
            return "slice hops (slice to slice)"
    end, start = strip_copy(end), strip_copy(start)
    if "/" not in end or "/" not in start:
        return "slice hops (ports)"
    bank_end = re.match(r"^g_bank\[\d+\]", end)
    bank_start = re.match(r"^g_bank\[\d+\]", start)
    if bank_end and bank_start and bank_end.group(0) == bank_start.group(0):
        return "bank add and forward loop"
    if MEMORY_PIN.search(end):
        return "memory inputs"
    if MEMORY_PIN.search(start):
        return "memory outputs"
    if end.startswith("g_lane["):
        if ".product_" in end:
            return "lane multipliers"
        return "lanes, other"
    if end.startswith("g_bank["):
        return "bank add and forward loop"
    if end.startswith("u_walker.") or ".u_queue." in end:
        return "walker and lane queues"
    if end.startswith("u_crossbar."):
        return "crossbar arbitration"
    if end.startswith("u_kernel_memory."):
        return "kernel memory control"
    if end.startswith(("u_frame_store.", "u_list_counts.")):
        return "frame store and list counts"
    return "slice, other"


def top_class(end, start):
    if "/" not in end or "/" not in start:
        return "top ports"
    return "top's own paths"


def read(path, level, slacks, crossings, hold):
    count = 0
    tag = "HOLD_ENDPOINT" if hold else "ENDPOINT"
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t") if "\t" in line else line.split()
            if not fields:
                continue
            if fields[0] == "slack" and len(fields) == 7 and not hold:
                if fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                    continue
                slack_ps, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
            elif fields[0] == tag and len(fields) == 5:
                slack_ps, end, start = float(fields[1]), fields[2], fields[3]
                if fields[4] == "crossing":
                    crossings.add(end)
            elif path.endswith(".tsv") and fields[0] != "slack" and not hold:
                # Other kinds of record in the sign-off table (constraints,
                # sinks, arcs, widths) carry no setup slack
                continue
            else:
                sys.exit(f"{path}:{number}: line not understood: {line.strip()}")
            count += 1
            key = end
            if key not in slacks or slack_ps < slacks[key][0]:
                slacks[key] = (slack_ps, start)
    if count == 0:
        sys.exit(f"{path}: no {'hold' if hold else 'setup'} endpoint")


def main():
    args = sys.argv[1:]
    hold = bool(args) and args[0] == "--hold"
    if hold:
        args = args[1:]
    if len(args) < 2 or args[0] not in ("slice", "top", "flat"):
        sys.exit(__doc__)
    level = args[0]
    slacks, crossings = {}, set()
    for path in args[1:]:
        read(path, level, slacks, crossings, hold)
    table = {}
    for end, (slack, start) in slacks.items():
        name = "crossings" if end in crossings else classify(level, end, start)
        row = table.setdefault(name, [0, 0, None, 0.0])
        row[0] += 1
        if slack < 0:
            row[1] += 1
            row[3] += slack
        if row[2] is None or slack < row[2]:
            row[2] = slack
    print(f"{'class':34s} {'endpoints':>9s} {'failing':>7s} {'WNS ps':>8s} {'TNS ps':>10s}")
    for name, (total, failing, worst, tns) in sorted(table.items(), key=lambda item: item[1][2]):
        print(f"{name:34s} {total:9d} {failing:7d} {worst:8.1f} {tns:10.1f}")
    total = sum(row[0] for row in table.values())
    failing = sum(row[1] for row in table.values())
    worst = min(row[2] for row in table.values())
    tns = sum(row[3] for row in table.values())
    print(f"{'all':34s} {total:9d} {failing:7d} {worst:8.1f} {tns:10.1f}")


if __name__ == "__main__":
    main()
