#!/usr/bin/env python3
"""IR drop of sign-off runs."""

import json
import os
import re
import sys


def drops(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"ir_summary: {path} is missing")
    with open(path) as handle:
        check = json.load(handle).get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        sys.exit(f"ir_summary: {path} holds no judged ir check")

    # Read each rail's drop and its worst place from the check's items
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$", item.get("text", ""))
        if not match:
            sys.exit(f"ir_summary: {path}: cannot read item {name}: {item.get('text')!r}")
        found[name[5:]] = (float(match.group(1)), float(match.group(2)), float(match.group(3)),
                           match.group(4), item.get("status"))
    for net in ("VDD", "VSS"):
        if net not in found:
            sys.exit(f"ir_summary: {path} has no drop on {net}")
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ir_summary.py FOLDER...")
    for folder in sys.argv[1:]:
        for net, (percent, limit, millivolts, place, status) in sorted(drops(folder).items()):
            print(f"{os.path.basename(folder.rstrip('/'))}: {net} {percent:.2f}% ({millivolts:.1f} mV, "
                  f"limit {limit:g}%, {status}) at {place}")


if __name__ == "__main__":
    main()
