#!/usr/bin/env python3
"""Share of each Vt flavour among the standard cells of a DEF or netlist."""

import re
import sys

LIMIT = 35.0

path = sys.argv[1]
counts = {"SL": 0, "L": 0, "R": 0}
with open(path) as handle:
    text = handle.read()
for master in re.findall(r"\b(\w+_ASAP7_75t_(?:SL|L|R))\b", text):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    counts[master.rsplit("_", 1)[1]] += 1
total = sum(counts.values())
if total == 0:
    print(f"vt_share: no standard cells found in {path}")
    sys.exit(1)
for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
    print(f"vt_share: {name:5s} {counts[flavour]:7d} cells {100.0 * counts[flavour] / total:5.1f}%")
share = 100.0 * counts["SL"] / total
verdict = "pass" if share <= LIMIT else "FAIL"
print(f"vt_share: {verdict}: SLVT {share:.1f}% of {total} cells, limit {LIMIT:.0f}%")
sys.exit(0 if share <= LIMIT else 1)
