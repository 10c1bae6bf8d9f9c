#!/usr/bin/env python3
"""Slacks under the project's constraints against the hand-off constraints."""

import sys

TOLERANCE = 0.01


def read(path):
    worst = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "worst" and len(words) == 3:
                worst[words[1]] = float(words[2])
            elif words[0] == "port" and len(words) == 4:
                ports[words[1]] = (words[2], words[3])
            else:
                sys.exit(f"compare_slacks: FAIL, unread line in {path}: {line.rstrip()}")
    if set(worst) != {"setup", "hold"} or not ports:
        sys.exit(f"compare_slacks: FAIL, {path} lacks the worst slacks or the ports")
    return worst, ports


def gap(first, second):
    if first == second:
        return 0.0
    try:
        return abs(float(first) - float(second))
    except ValueError:
        return float("inf")


def timed(value):
    try:
        return abs(float(value)) < 1e29
    except ValueError:
        return False


arguments = sys.argv[1:]
every_port = "--every-port" in arguments
arguments = [word for word in arguments if word != "--every-port"]
label = arguments[0]
original_worst, original_ports = read(arguments[1])
handoff_worst, handoff_ports = read(arguments[2])
failures = []

# In shift mode every port has a setup check, and every port but rst_n a hold check
if every_port:
    untimed = [f"{port} {check}" for port, slacks in sorted(original_ports.items())
               for index, check in enumerate(("setup", "hold"))
               if not timed(slacks[index]) and not (port == "rst_n" and check == "hold")]
    for text in untimed:
        failures.append(f"untimed under the project's constraints: {text}")
    print(f"compare_slacks: {label} {len(untimed)} untimed port checks")

# Compare the worst slacks
print(f"compare_slacks: {label}      project constraints   hand-off constraints   difference (ps)")
for check in ("setup", "hold"):
    difference = handoff_worst[check] - original_worst[check]
    print(f"compare_slacks: {label} {check:6s} {original_worst[check]:16.3f} {handoff_worst[check]:22.3f} {difference:14.3f}")
    if abs(difference) > TOLERANCE:
        failures.append(f"worst {check} differs by {difference:.3f} ps")

# Compare each port's setup and hold slack
if set(original_ports) != set(handoff_ports):
    failures.append(f"port lists differ: {sorted(set(original_ports) ^ set(handoff_ports))[:5]}")
largest = {"setup": (0.0, None), "hold": (0.0, None)}
for port in sorted(set(original_ports) & set(handoff_ports)):
    for index, check in enumerate(("setup", "hold")):
        difference = gap(original_ports[port][index], handoff_ports[port][index])
        if difference > largest[check][0]:
            largest[check] = (difference, port)
        if difference > TOLERANCE:
            failures.append(f"{port} {check} {original_ports[port][index]} against {handoff_ports[port][index]}")
for check in ("setup", "hold"):
    difference, port = largest[check]
    where = f" ({port})" if difference > 0 else ""
    print(f"compare_slacks: {label} {len(original_ports)} ports, largest {check} difference {difference:.4f} ps{where}")

if failures:
    for text in failures[:20]:
        print(f"compare_slacks: {label} differs: {text}")
    print(f"compare_slacks: {label} FAIL, {len(failures)} untimed checks or differences over {TOLERANCE} ps")
    sys.exit(1)
print(f"compare_slacks: {label} PASS, every slack within {TOLERANCE} ps")
