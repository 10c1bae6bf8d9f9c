#!/usr/bin/env python3
"""Floorplan and scan checks of a placed mmse_engine."""

import glob
import os
import re
import sys

from defparse import lef_sizes, read_def

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
ROLES = ("stage_lo", "stage_hi", "cov_0", "cov_1", "inv", "wgt")
failures = []


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def master_sizes():
    return lef_sizes(sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))))


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def main():
    def_path, config_path = sys.argv[1], sys.argv[2]
    print(f"check_floorplan: reading {def_path}")
    design = read_def(def_path)
    config = settings(config_path)
    sizes = master_sizes()
    unit = design.units

    # Outline and core
    core_x = [x for x, _ in design.rows]
    core_y = [y for _, y in design.rows]
    row_masters = 0.27
    lx, ly = min(core_x) / unit, min(core_y) / unit
    die_w = (design.die[2] - design.die[0]) / unit
    die_h = (design.die[3] - design.die[1]) / unit
    margin = float(config.get("FLOORPLAN_MARGIN", "0"))
    core_w, core_h = die_w - 2 * margin, die_h - 2 * margin
    ux, uy = lx + core_w, ly + core_h
    check(max(core_w, core_h) / min(core_w, core_h) <= 1.2,
          f"core {core_w:.2f} x {core_h:.2f} um, aspect at most 1.2")

    # Utilization: cells, taps and macros over the core
    area = 0.0
    macros = {}
    for name, (master, location) in design.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
        if master.startswith("fakeram"):
            macros[name.replace("\\", "")] = (master, location, width, height)
    utilization = 100.0 * area / (core_w * core_h)
    target = float(config["FLOORPLAN_UTILIZATION"])
    check(target - 1.0 <= utilization <= target + 15.0,
          f"utilization {utilization:.1f}% against a start of {target:.0f}% (at most 15 points of repair)")

    # Macros: six SRAMs, one for each role
    placed = {}
    for name, entry in macros.items():
        found = re.search(r"u_(stage_lo|stage_hi|cov_0|cov_1|inv|wgt)\b", name)
        if found:
            placed[found.group(1)] = entry
    check(sorted(placed) == sorted(ROLES), f"SRAMs by role: {sorted(placed)}")
    if sorted(placed) != sorted(ROLES):
        return

    def box(role):
        master, (x, y, orient, status), width, height = placed[role]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / unit, y / unit, x / unit + width, y / unit + height, orient

    # Keep-outs: each macro flush with the core edge or at least 14 um from it
    for role in ROLES:
        x0, y0, x1, y1, orient = box(role)
        gaps = [x0 - lx, y0 - ly, ux - x1, uy - y1]
        bad = [gap for gap in gaps if 0.6 < gap < 14.0 or gap < -0.001]
        check(not bad, f"{role} flush with the core edge or 14 um from it (gaps {', '.join(f'{g:.1f}' for g in gaps)})")

    # Macro sides and orientations
    x0, y0, x1, y1, orient = box("stage_lo")
    hx0, hy0, hx1, hy1, horient = box("stage_hi")
    check(x0 - lx < 0.6 and hx0 - lx < 0.6, "staging SRAMs on the west edge")
    check(abs(x0 - hx0) < 0.01 and (abs(y1 - hy0) < 2.0 or abs(hy1 - y0) < 2.0), "staging SRAMs in one column")
    check(orient == "FN" and horient == "FN", f"staging SRAM pins face east ({orient}, {horient})")
    for left, right, edge in (("cov_0", "cov_1", "north"), ("inv", "wgt", "south")):
        lx0, ly0, lx1, ly1, lorient = box(left)
        rx0, ry0, rx1, ry1, rorient = box(right)
        on_edge = (uy - ly1 < 0.6 and uy - ry1 < 0.6) if edge == "north" else (ly0 - ly < 0.6 and ry0 - ly < 0.6)
        check(on_edge, f"{left} and {right} on the {edge} edge")
        check(lorient == "FN" and rorient == "N", f"{left} and {right} pins face each other ({lorient}, {rorient})")
        channel = rx0 - lx1
        check(20.0 <= channel <= 30.0, f"{left} to {right} channel {channel:.1f} um, about 25")

    # Keep-outs: no cell within the macro halo
    halo = float(config.get("MACRO_PLACE_HALO", "2 2").split()[0])
    inside = 0
    boxes = [box(role)[:4] for role in ROLES]
    for name, (master, location) in design.components.items():
        if master.startswith("fakeram") or location is None:
            continue
        x, y = location[0] / unit, location[1] / unit
        width, height = sizes[master]
        for bx0, by0, bx1, by1 in boxes:
            if x < bx1 + halo - 0.001 and x + width > bx0 - halo + 0.001 and y < by1 + halo - 0.001 and y + height > by0 - halo + 0.001:
                inside += 1
                break
    check(inside == 0, f"{inside} cells inside the {halo} um macro halo")

    # Pin sides and layers
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        x, y = pin["x"] / unit, pin["y"] / unit
        side = min((x, "west"), (die_w - x, "east"), (y, "south"), (die_h - y, "north"))[1]
        sides[side].append((name, pin["layer"]))
    def on(side, prefix):
        return [name for name, layer in sides[side] if name.startswith(prefix)]
    inputs = [name for name in design.pins if name.startswith("s_axis_")]
    outputs = [name for name in design.pins if name.startswith("m_axis_")]
    check(len(on("west", "s_axis_")) == len(inputs) == len(sides["west"]), f"{len(inputs)} input stream pins, all on the west edge")
    check(all(layer == "M6" for name, layer in sides["west"]), "west pins on M6")
    check(len(on("east", "m_axis_")) == len(outputs) == len(sides["east"]), f"{len(outputs)} output stream pins, all on the east edge")
    south = {name for name, layer in sides["south"]}
    expected = {name for name in design.pins if design.pins[name]["use"] == "SIGNAL"} - set(inputs) - set(outputs)
    check(south == expected and not sides["north"], f"{len(expected)} strobe, scan, clock and reset pins on the south edge")

    # Routing layers
    check(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
          "signals route on M2 to M7")
    high = [name for name, pin in design.pins.items() if pin["use"] == "SIGNAL" and pin["layer"] in ("M8", "M9")]
    check(not high, f"no signal pin on M8 or M9 ({len(high)})")

    # Scan chains: follow each from its scan_in port to its scan_out port
    chains = int(config.get("SCAN_CHAINS", "16"))
    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in design.components.items() if re.match(r"DFFH", master)]
    synchronizer = [name for name in plain if name.startswith("u_reset_sync.")]
    check(len(plain) == len(synchronizer) == 2,
          f"every DFFH flop swapped to a scan flop but the reset synchronizer's two plain stages "
          f"({len(plain) - len(synchronizer)} others left, {len(synchronizer)} in the synchronizer)")
    driver_of = {}
    loads_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            master = design.components.get(inst, ("PIN", None))[0]
            if inst == "PIN" or master == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                driver_of[net] = (inst, pin)
            loads_of.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    pin_net = {name: pin["net"] for name, pin in design.pins.items()}

    def follow(net, start=False):
        # Search through buffers and inverters for the next scan input, else the ports reached;
        # a chain's last flop may also drive functional output ports, so every port counts
        frontier = [net]
        reached_ports = set()
        for step in range(64):
            following = []
            for current in frontier:
                loads = loads_of.get(current, [])
                scan = [inst for inst, pin in loads if pin == "SI"]
                if scan:
                    return ("flop", scan)
                if not (start and current == net) and any(inst == "PIN" for inst, pin in design.nets.get(current, [])):
                    reached_ports.add(current)
                for inst, pin in loads:
                    if pin == "A" and design.components[inst][0].startswith(("BUF", "INV", "HB")) \
                            and (inst, "Y") in net_of:
                        following.append(net_of[(inst, "Y")])
            frontier = following
        return ("end", reached_ports)

    lengths = []
    seen = set()
    ends_ok = True
    for chain in range(chains):
        start = pin_net.get(f"scan_in[{chain}]")
        kind, value = follow(start, True) if start else ("end", None)
        count = 0
        while kind == "flop" and len(value) == 1 and value[0] not in seen:
            flop = value[0]
            seen.add(flop)
            count += 1
            kind, value = follow(net_of.get((flop, "QN")))
        end_nets = value if kind == "end" else set()
        out_net = pin_net.get(f"scan_out[{chain}]")
        reached = out_net is not None and out_net in end_nets
        if not reached:
            ends_ok = False
            print(f"  chain {chain}: {count} flops, does not end on scan_out[{chain}]")
        lengths.append(count)
    check(ends_ok, f"{chains} chains run from scan_in to scan_out")
    check(len(seen) == len(flops), f"chains hold {len(seen)} of {len(flops)} scan flops")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")

    # Scan enable: every scan flop's SE behind the scan_en port through buffers and inverter pairs
    polarity = {}
    frontier = [(pin_net["scan_en"], False)]
    while frontier:
        net, inverted = frontier.pop()
        if net in polarity:
            continue
        polarity[net] = inverted
        for inst, pin in loads_of.get(net, []):
            master = design.components[inst][0]
            if pin == "A" and master.startswith(("BUF", "HB")):
                frontier.append((net_of[(inst, "Y")], inverted))
            elif pin == "A" and master.startswith("INV"):
                frontier.append((net_of[(inst, "Y")], not inverted))
    off_tree = [flop for flop in flops if polarity.get(net_of.get((flop, "SE")), True)]
    check(not off_tree, f"every SE pin on the scan_en buffer tree ({len(off_tree)} off it, {len(polarity)} nets)")

    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
