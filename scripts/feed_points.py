#!/usr/bin/env python3
"""Print the [power] table of feed points for the sign-off configuration."""

# The parent's supply straps run east to west at a 21.6 um pitch for each net and feed
# this block where they cross its M9 straps. M9 strap centres as built: VDD at
# 7.36 + 10.8k um, VSS at 4.16 + 10.8k um, 24 of each; the core ends at 255.96 um.
STRAPS = 24
PITCH = 10.8
PARENT_PITCH = 21.6
ROWS = 12


def points(first_x, first_y):
    return [(round(first_x + PITCH * k, 2), round(first_y + PARENT_PITCH * j, 2))
            for j in range(ROWS) for k in range(STRAPS)]


def table(name, entries):
    lines = [f"sources.{name} = ["]
    for start in range(0, len(entries), 6):
        row = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in entries[start:start + 6])
        lines.append(f"  {row},")
    lines.append("]")
    return "\n".join(lines)


print("# Feed points, written by scripts/feed_points.py: where the parent's supply straps,")
print("# 21.6 um apart for each net, cross the M9 straps")
print("[power]")
print(table("VDD", points(7.36, 5.0)))
print(table("VSS", points(4.16, 15.8)))
