#!/usr/bin/env python3
"""Clock pins for the ECO round, read from a sign-off run's report.

Usage: eco_clock_targets.py REPORT.json OUT.txt

Each failed item of the check 'clocks' names its worst clock pin:
  port_skew/MODE/CORNER/CLOCK  '... PIN at ARRIVAL, mean MEAN; ...'
  slew/MODE/CORNER             '... PIN; N of M pins over'
OUT gets one line a pin, 'late PIN', 'early PIN' or 'slew PIN', each pin
once, for flow/clock_eco.tcl. An item of 'clocks' that fails without a
line in this form stops the script, as does a report without the check.
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report = json.load(open(sys.argv[1]))
    checks = report.get("checks", {})
    if "clocks" not in checks:
        sys.exit(f"{sys.argv[1]}: no check 'clocks'")
    targets = {}
    for item in checks["clocks"].get("items", []):
        if item.get("status") != "fail":
            continue
        name, text = item["name"], item.get("text", "")
        if name.startswith("pending/"):
            # A pending row under which nothing fails any more names no pin
            continue
        if name.startswith("port_skew/"):
            m = re.search(r"\), (\S+) at ([-0-9.]+), mean ([-0-9.]+);", text)
            if not m:
                sys.exit(f"unparsed port skew item {name}: {text}")
            kind = "late" if float(m.group(2)) > float(m.group(3)) else "early"
            targets.setdefault(m.group(1), kind)
        elif name.startswith("slew/"):
            m = re.search(r"\), (\S+); \d+ of \d+ pins over", text)
            if not m:
                sys.exit(f"unparsed clock slew item {name}: {text}")
            targets.setdefault(m.group(1), "slew")
        else:
            sys.exit(f"clock item {name} has no ECO: {text}")
    with open(sys.argv[2], "w") as out:
        for pin, kind in targets.items():
            out.write(f"{kind} {pin}\n")
    print(f"{len(targets)} clock pins for the ECO: " + ", ".join(f"{k} {p}" for p, k in targets.items()))


if __name__ == "__main__":
    main()
