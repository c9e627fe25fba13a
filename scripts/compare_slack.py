#!/usr/bin/env python3
"""Compare the hand-off constraints' timing with a sign-off run's.

Usage: compare_slack.py REPORT_JSON TOLERANCE_NS LOG [LOG ...]

Each LOG holds lines 'slack KIND/MODE/CORNER VALUE_NS' from
scripts/handoff_timing.tcl. The sign-off report's items KIND/MODE/CORNER and
output_KIND/MODE/CORNER give the sign-off run's worst slack of that mode and
corner, register paths and output ports; their smaller one is compared. Every
log line must parse, every item must exist in the report, and every mode and
corner of the report's slack check must be timed: else the check fails.
"""
import json
import re
import sys

NUMBER = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns\b")


def main():
    if len(sys.argv) < 4:
        print("compare_slack: FAIL usage: compare_slack.py REPORT_JSON TOLERANCE_NS LOG [LOG ...]")
        return 1
    report_path, tolerance, logs = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    with open(report_path) as handle:
        report = json.load(handle)
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        print(f"compare_slack: FAIL {report_path} has no slack check")
        return 1
    signed = {}
    for item in items:
        match = NUMBER.match(item.get("text", ""))
        if match:
            signed[item["name"]] = float(match.group(1))

    failures = 0
    timed = set()
    for log in logs:
        with open(log) as handle:
            lines = [line for line in handle if line.startswith(("slack ", "ERROR"))]
        if not lines:
            print(f"FAIL {log}: no slack line")
            failures += 1
        for line in lines:
            fields = line.split()
            if fields[0] == "ERROR" or len(fields) != 3:
                print(f"FAIL {log}: {line.strip()}")
                failures += 1
                continue
            name, value = fields[1], float(fields[2])
            kind, scene = name.split("/", 1)
            found = [signed[key] for key in (name, f"output_{kind}/{scene}") if key in signed]
            if name not in signed:
                print(f"FAIL {name}: the sign-off report has no such item")
                failures += 1
                continue
            expected = min(found)
            timed.add(name)
            verdict = "PASS" if abs(value - expected) <= tolerance else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {name}: hand-off constraints {value * 1000:.2f} ps, "
                  f"sign-off {expected * 1000:.2f} ps, difference {(value - expected) * 1000:+.2f} ps")
    untimed = sorted(name for name in signed if re.match(r"^(setup|hold)/", name) and name not in timed)
    for name in untimed:
        print(f"FAIL {name}: signed off but not timed from the hand-off")
        failures += 1
    print(f"compare_slack: {'PASS' if failures == 0 else 'FAIL'} {report_path}, "
          f"{len(timed)} items compared, {failures} failed, tolerance {tolerance * 1000:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
