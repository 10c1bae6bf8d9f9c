#!/usr/bin/env python3
"""Bump feed points for the sign-off configuration."""

import argparse
import os
import re
import sys


def flow_settings(names):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export\s+(\w+)\s*=\s*(\S+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"feed_points: {path} sets no {', '.join(missing)}")
    return values


# M9 straps as flow/pdn.tcl builds them from the flow's settings: centres of the first VSS
# and VDD straps, width and pitch for each net, and their extent along y (the core)
SETTINGS = flow_settings(("FLOORPLAN_MARGIN", "M9_STRAP_WIDTH", "M9_STRAP_SPACING",
                          "M9_STRAP_PITCH", "M9_STRAP_OFFSET"))
CORE_LOW = SETTINGS["FLOORPLAN_MARGIN"]
CORE_HIGH = 255.42
STRAP_WIDTH = SETTINGS["M9_STRAP_WIDTH"]
STRAP_PITCH = SETTINGS["M9_STRAP_PITCH"]
STRAP_FIRST = {"VSS": CORE_LOW + SETTINGS["M9_STRAP_OFFSET"]}
STRAP_FIRST["VDD"] = STRAP_FIRST["VSS"] + STRAP_WIDTH + SETTINGS["M9_STRAP_SPACING"]
STRAP_COUNT = 24

# Chip bump array over the macro, in macro coordinates: a square array whose pads sit
# midway between a VSS and a VDD strap, VDD where column plus row is even
BUMP_PITCH = 43.2
PAD_SIZE = 28.0
FIRST_PAD = (16.36, 21.06)
PADS = 6

# Points along each strap under a pad
POINT_STEP = 2.0

MARKER = "# Feed points, written by scripts/feed_points.py"


def pads(pitch, count, first):
    for column in range(count):
        for row in range(count):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            yield net, first[0] + pitch * column, first[1] + pitch * row


def straps(net):
    # The last VDD strap of the pitch would cross the core edge, so the grid has none there
    for k in range(STRAP_COUNT):
        x = STRAP_FIRST[net] + STRAP_PITCH * k
        if x + STRAP_WIDTH / 2 <= CORE_HIGH:
            yield x


def straps_under(net, centre_x, size):
    # Take a strap only where the pad covers its whole width, so that the via array can
    # land across it
    left = centre_x - size / 2
    right = centre_x + size / 2
    for x in straps(net):
        if x - STRAP_WIDTH / 2 >= left and x + STRAP_WIDTH / 2 <= right:
            yield x


def points(pitch, size, count, first):
    table = {"VDD": [], "VSS": []}
    for net, centre_x, centre_y in pads(pitch, count, first):
        low = max(centre_y - size / 2, CORE_LOW)
        high = min(centre_y + size / 2, CORE_HIGH)
        steps = int(round((high - low) / POINT_STEP))
        under = list(straps_under(net, centre_x, size))
        if not under:
            sys.exit(f"feed_points: the {net} pad at ({centre_x:.2f}, {centre_y:.2f}) covers no {net} strap")
        for x in under:
            for step in range(steps + 1):
                table[net].append((round(x, 2), round(low + (high - low) * step / steps, 2)))
    return table


def strap_ends():
    # Both ends of every strap in the core, where the chip's own M9 straps
    # would continue the macro's at its south and north edges
    table = {"VDD": [], "VSS": []}
    for net in table:
        for x in straps(net):
            table[net].extend([(round(x, 2), CORE_LOW), (round(x, 2), CORE_HIGH)])
    return table


def section(table, pitch, size, first):
    if pitch:
        head = [f"{MARKER}: bumps of the chip at a {pitch:g} um pitch with",
                f"# {size:g} um pads, the first at ({first[0]:.2f}, {first[1]:.2f}); points on the M9 straps under each pad"]
    else:
        head = [f"{MARKER}: both ends of every M9 strap, where",
                "# the chip's own straps continue the macro's at its south and north edges"]
    lines = head + ["[power]"]
    for net in ("VDD", "VSS"):
        entries = table[net]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 6):
            row = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in entries[start:start + 6])
            lines.append(f"  {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pitch", type=float, default=BUMP_PITCH)
    parser.add_argument("--pad", type=float, default=PAD_SIZE)
    parser.add_argument("--pads", type=int, default=PADS, help="pads in each row and column")
    parser.add_argument("--first", type=float, nargs=2, default=FIRST_PAD, metavar=("X", "Y"),
                        help="centre of the south-west pad, which is VDD")
    parser.add_argument("--edges", action="store_true",
                        help="feed every strap at both ends instead of from pads above it")
    parser.add_argument("--write", metavar="TOML", help="replace the feed table at the end of this file")
    parser.add_argument("--source", metavar="TOML",
                        help="with --write, take the configuration from this file (default: the one written)")
    options = parser.parse_args()

    if options.edges:
        table = strap_ends()
        text = section(table, 0, 0, None)
    else:
        first = tuple(options.first)
        table = points(options.pitch, options.pad, options.pads, first)
        text = section(table, options.pitch, options.pad, first)
    for net in ("VDD", "VSS"):
        print(f"feed_points: {net} {len(table[net])} points", file=sys.stderr)

    if not options.write:
        sys.stdout.write(text)
        return
    source = options.source or options.write
    with open(source) as handle:
        config = handle.read()
    start = config.find(MARKER)
    if start < 0 or re.search(r"^\[(?!power\])", config[start:], re.MULTILINE):
        sys.exit(f"feed_points: no feed table at the end of {source}")
    with open(options.write, "w") as handle:
        handle.write(config[:start] + text)
    print(f"feed_points: wrote {options.write}", file=sys.stderr)


if __name__ == "__main__":
    main()
