#!/usr/bin/env python3
"""Copy of a netlist with one scan fault, for the negative tests of the scan check."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

FAULTS = ("cut-si", "swap-si", "stop-clock")


def set_pin(text, instance, pin, net):
    start = re.search(r"(?<=\s)" + re.escape(instance) + r"\s+\(", text)
    if not start:
        raise SystemExit(f"scan_fault: no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.%s\s*\((?:\\\S+\s|[^()])*\)" % pin, f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"scan_fault: no pin {pin} on {instance}")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--top", default="mmse_engine")
    args = parser.parse_args()

    # Pick flops in the middle of one chain of the intact netlist
    netlist = scan_chains.read_netlist(args.netlist, args.top)
    chains, _, errors = scan_chains.trace(netlist, args.chain + 1)
    flops = chains[args.chain][0]
    if errors or len(flops) < 4:
        raise SystemExit(f"scan_fault: chain {args.chain} of {args.netlist} is not intact to start from")
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    with open(args.netlist) as handle:
        text = handle.read()

    # Apply the fault
    if args.fault == "cut-si":
        text = set_pin(text, first, "SI", "1'b0")
        print(f"scan_fault: SI of {first} on chain {args.chain} tied low")
    elif args.fault == "swap-si":
        first_si = netlist.instances[first][1]["SI"]
        second_si = netlist.instances[second][1]["SI"]
        text = set_pin(text, first, "SI", second_si + " ")
        text = set_pin(text, second, "SI", first_si + " ")
        print(f"scan_fault: SI of {first} and {second} on chain {args.chain} exchanged")
    else:
        text = set_pin(text, first, "CLK", "1'b0")
        print(f"scan_fault: clock of {first} on chain {args.chain} tied low")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
