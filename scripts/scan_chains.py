#!/usr/bin/env python3
"""Scan chain tracer for a flat gate-level netlist."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER_DEPTH = 64


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.outputs = {}


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text.split(";")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.split()[0]
    return re.sub(r"\s+", "", token)


def connections(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", body[start:])
        if not match:
            position = start + 1
            continue
        cursor = start + match.end()
        depth = 1
        begin = cursor
        while depth:
            char = body[cursor]
            if char == "\\":
                while cursor < len(body) and not body[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        pins[match.group(1)] = body[begin:cursor - 1].strip()
        position = cursor


def read_netlist(path, top):
    netlist = Netlist()
    with open(path) as handle:
        statements = split_statements(handle.read())

    # Keep the statements of the top module
    modules = []
    inside = False
    body = []
    for statement in statements:
        text = statement.strip()
        header = re.match(r"(?:endmodule\s+)?module\s+(\\\S+|\w+)", text)
        if header:
            modules.append(header.group(1))
            inside = header.group(1) == top
            continue
        if inside:
            body.append(text.replace("endmodule", "").strip())
    if top not in modules:
        raise SystemExit(f"scan_chains: no module {top} in {path}")
    if len(modules) > 1:
        raise SystemExit(f"scan_chains: {path} holds {len(modules)} modules, only flat netlists are read")

    # Read ports, aliases and cell instances
    for text in body:
        if not text:
            continue
        declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", text)
        if declaration:
            direction, bus, high, low, name = declaration.groups()
            if bus:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction
            else:
                netlist.ports[name] = direction
            continue
        if re.match(r"wire\b", text):
            continue
        alias = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", text, flags=re.S)
        if alias:
            netlist.drivers[net_name(alias.group(1))] = ("assign", None, net_name(alias.group(2)))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", text, flags=re.S)
        if not instance:
            raise SystemExit(f"scan_chains: cannot read the statement '{text[:80]}'")
        master, name, pin_text = instance.groups()
        pins = {pin: net_name(net) for pin, net in connections(pin_text).items()}
        netlist.instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                netlist.outputs.setdefault(net, (name, pin))

    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = ("port", port, None)
    for name, (master, pins) in netlist.instances.items():
        if BUFFER.match(master) and "Y" in pins:
            netlist.drivers[pins["Y"]] = ("buffer", name, pins.get("A"))
        elif INVERTER.match(master) and "Y" in pins:
            netlist.drivers[pins["Y"]] = ("inverter", name, pins.get("A"))
        elif SCAN_FLOP.match(master) and "QN" in pins:
            netlist.drivers[pins["QN"]] = ("flop", name, pins.get("SI"))
    return netlist


def describe_driver(netlist, net):
    if re.match(r"\d*'[bB][01xXzZ]$", net):
        return f"the constant {net}"
    if net in netlist.outputs:
        name, pin = netlist.outputs[net]
        return f"{netlist.instances[name][0]} {name} pin {pin}"
    return "nothing"


def follow_buffers(netlist, net, inversions):
    """Walk back from a net through buffers and inverters; return the first other driver."""
    path = []
    for _ in range(BUFFER_DEPTH):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] in ("port", "flop"):
            return driver, net, inversions, path
        kind, name, source = driver
        if kind == "inverter":
            inversions += 1
        path.append(name or net)
        if source is None:
            return None, net, inversions, path
        net = source
    raise SystemExit(f"scan_chains: more than {BUFFER_DEPTH} buffers in a row before {net}")


def trace_chain(netlist, chain, owner):
    """Walk chain back from scan_out to scan_in; return the flops in shift order and the inversion."""
    errors = []
    flops = []
    inversions = 0
    buffers = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        driver, net, inversions, path = follow_buffers(netlist, net, inversions)
        buffers += len(path)
        if driver is None:
            errors.append(f"chain {chain} is broken after {len(flops)} flops from scan_out: "
                          f"net {net} is driven by {describe_driver(netlist, net)}")
            break
        kind, name, source = driver
        if kind == "port":
            if name != f"scan_in[{chain}]":
                errors.append(f"chain {chain} starts at port {name}, not at scan_in[{chain}]")
            break
        if name in seen:
            errors.append(f"chain {chain} loops back to {name} after {len(flops)} flops")
            break
        if name in owner:
            errors.append(f"chain {chain} joins chain {owner[name]} at {name}")
            break
        seen.add(name)
        owner[name] = chain
        flops.append(name)
        inversions += 1
        if source is None:
            errors.append(f"chain {chain} is broken: SI of {name} is open")
            break
        net = source
    flops.reverse()
    return flops, inversions % 2, buffers, errors


def check_enables(netlist):
    """Every scan flop and clock gate takes SE from scan_en through buffers alone."""
    errors = []
    counts = {"scan flops": 0, "clock gates": 0}
    for name, (master, pins) in netlist.instances.items():
        group = "scan flops" if SCAN_FLOP.match(master) else "clock gates" if CLOCK_GATE.match(master) else None
        if group is None:
            continue
        net = pins.get("SE")
        driver, net, inversions, _ = (None, net, 0, []) if net is None else follow_buffers(netlist, net, 0)
        if driver is None or driver[1] != "scan_en" or inversions % 2:
            errors.append(f"SE of {name} is not on scan_en (net {net}, {describe_driver(netlist, net)})")
        else:
            counts[group] += 1
    return counts, errors


def write_package(path, source, chains):
    lengths = ", ".join(str(len(flops)) for flops, _, _ in chains)
    inversions = ", ".join(f"1'b{inverted}" for _, inverted, _ in chains)
    with open(path, "w") as handle:
        handle.write(f"// Scan chains of {source}, generated by scripts/scan_chains.py\n\n")
        handle.write("package scan_chains_pkg;\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int LONGEST = {max(len(flops) for flops, _, _ in chains)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit INVERT [CHAINS] = '{{{inversions}}};\n")
        handle.write("endpackage\n")


def write_listing(path, netlist, chains):
    with open(path, "w") as handle:
        for chain, (flops, _, _) in enumerate(chains):
            for position, name in enumerate(flops):
                handle.write(f"{chain} {position} {netlist.instances[name][0]} {name}\n")


def trace(netlist, count):
    owner = {}
    chains = []
    errors = []
    for chain in range(count):
        flops, inverted, buffers, chain_errors = trace_chain(netlist, chain, owner)
        chains.append((flops, inverted, buffers))
        errors += chain_errors
    return chains, owner, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mmse_engine")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--package", help="SystemVerilog package of chain lengths and inversions")
    parser.add_argument("--listing", help="text file of every chain's flops in shift order")
    args = parser.parse_args()

    print(f"scan_chains: reading {args.netlist}")
    netlist = read_netlist(args.netlist, args.top)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    print(f"scan_chains: {len(netlist.instances)} cells, {len(scan_flops)} scan flops")

    # Trace each chain from its output back to its input
    chains, owner, errors = trace(netlist, args.chains)
    for port in ("scan_in", "scan_out"):
        bits = [name for name in netlist.ports if name.startswith(port + "[")]
        if len(bits) != args.chains:
            errors.append(f"{len(bits)} {port} ports for {args.chains} chains")
    print("scan_chains: chain  flops  buffers  inverted")
    for chain, (flops, inverted, buffers) in enumerate(chains):
        print(f"scan_chains: {chain:5d}  {len(flops):5d}  {buffers:7d}  {'yes' if inverted else 'no':>8s}")

    # Require every scan flop on a chain
    orphans = sorted(scan_flops - set(owner))
    if orphans:
        errors.append(f"{len(orphans)} scan flops are on no chain, first {orphans[0]}")

    # Check the scan enable of flops and clock gates
    counts, enable_errors = check_enables(netlist)
    print(f"scan_chains: scan_en reaches {counts['scan flops']} scan flops and {counts['clock gates']} clock gates")
    errors += enable_errors

    if errors:
        for error in errors[:20]:
            print(f"scan_chains: ERROR {error}")
        if len(errors) > 20:
            print(f"scan_chains: ERROR and {len(errors) - 20} more")
        print(f"scan_chains: FAIL, {len(errors)} error{'' if len(errors) == 1 else 's'}")
        return 1

    if args.package:
        write_package(args.package, args.netlist, chains)
    if args.listing:
        write_listing(args.listing, netlist, chains)
    lengths = [len(flops) for flops, _, _ in chains]
    print(f"scan_chains: PASS, {sum(lengths)} scan flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
