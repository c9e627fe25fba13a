#!/usr/bin/env python3
"""Names, in stand-alone constraints, the reference register chosen corner by corner.

Usage: reference_pins.py SDC ARRIVALS_SS ARRIVALS_TT ARRIVALS_FF

Each ARRIVALS file is the output of scripts/clock_arrivals.tcl for one corner,
each from a session with only that corner loaded (MEAN clock ps, ARRIVAL clock
pin ps). For each clock, the register clock pin whose arrival lies nearest the
mean at its worst corner is chosen, and every port delay of SDC that refers
to that clock gets it as its -reference_pin. SDC is rewritten in place. The
script fails on a file without arrivals, on a clock without a pin found at
every corner, and on constraints in which no port delay names a reference
pin.
"""
import re
import sys

DELAY = re.compile(r"^(set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{)([^}]*)(\}\].*)$")


def read_arrivals(path):
    means, pins = {}, {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["MEAN"] and len(fields) == 3:
                means[fields[1]] = float(fields[2])
            elif fields[:1] == ["ARRIVAL"] and len(fields) == 4:
                pins.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif fields[:1] == ["ERROR"]:
                sys.exit(f"{path}: {line.strip()}")
    if not means or not pins:
        sys.exit(f"{path}: no clock arrivals")
    return means, pins


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    sdc = sys.argv[1]
    corners = [read_arrivals(path) for path in sys.argv[2:]]
    chosen = {}
    for clock in corners[0][0]:
        common = set(corners[0][1].get(clock, {}))
        for means, pins in corners[1:]:
            if clock not in means:
                sys.exit(f"reference_pins: {clock} has no mean at every corner")
            common &= set(pins.get(clock, {}))
        if not common:
            sys.exit(f"reference_pins: no register of {clock} is found at every corner")
        ranked = sorted((max(abs(pins[clock][pin] - means[clock]) for means, pins in corners), pin)
                        for pin in common)
        chosen[clock] = ranked[0]
    with open(sdc) as handle:
        lines = handle.read().split("\n")
    replaced = {}
    for number, line in enumerate(lines):
        match = DELAY.match(line)
        if not match:
            continue
        clock = match.group(2)
        if clock not in chosen:
            sys.exit(f"reference_pins: {sdc}:{number + 1}: no arrivals of {clock}")
        replaced.setdefault(clock, set()).add(match.group(3))
        lines[number] = match.group(1) + chosen[clock][1] + match.group(4)
    if not replaced:
        sys.exit(f"reference_pins: {sdc} has no port delay against a reference pin")
    with open(sdc, "w") as handle:
        handle.write("\n".join(lines))
    for clock, old in sorted(replaced.items()):
        off, pin = chosen[clock]
        print(f"reference_pins: {clock}: {pin}, at most {off:.2f} ps from the mean at each corner "
              f"(in place of {', '.join(sorted(old))})")


if __name__ == "__main__":
    main()
