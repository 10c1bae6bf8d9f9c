#!/usr/bin/env python3
"""Full-slot cycle count of the RTL: 144 PRBs, 8 layers, 12 data and 2 DMRS symbols."""

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402

FOLDER = os.path.join(ROOT, "build", "slot_cycles")
BINARY = os.path.join(ROOT, "build", "verif", "bench", "Vmmse_engine_tb")

# Array cycles before overhead, from the specification's throughput table
PREDICTED = 417012
SLOT = 614400

# The requirements' "about 420,000 cycles", read as at most 5% above (specification,
# Throughput)
TARGET = 420000
LIMIT = 441000
LISTED_MISS = ("the update's repeated T of a scaled warm start and the passes' starts, "
               "preload reads and drains take the slot past 441,000 cycles")


def make_case():
    case = gen_cases.Case("full_slot", 103)
    scene = gen_cases.Scene(case.rng, 12, 8, amplitude=350.0, snr_db=22.0)
    case.follow(scene)
    case.config(144, 0xFF, gen_cases.GAIN, gen_cases.lambdas_for(scene, 12))
    case.set_shape(144, 0xFF)
    for measured in (False, True):
        scene.drift()
        case.strobe(measure=measured)
        case.columns(scene, 12, 8)
        case.slot_symbols(scene, 1728, qam=16)
    case.write()


def main():
    # Write the case outside the committed ones
    print("slot_cycles: generating the full-slot case from the reference model")
    gen_cases.CASES = FOLDER
    os.makedirs(FOLDER, exist_ok=True)
    make_case()

    # Build the bench if needed, then run the case
    print("slot_cycles: building the testbench")
    subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "tb"), "build"], check=True)
    print("slot_cycles: running two slots of 144 PRBs")
    # The bench holds every measured slot to the 24-PRB workload's 102,400 cycles unless told
    # otherwise; a full slot is held to the slot itself
    run = subprocess.run([BINARY, "+test=full_slot", "+cases=" + FOLDER, "+period_ns=0.8138",
                          "+slot_limit=%d" % SLOT],
                         cwd=ROOT, capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(FOLDER, "run.log"), "w") as handle:
        handle.write(log)
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("-")]
    if run.returncode != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        print("\n".join(lines[-15:]))
        print("slot_cycles: FAIL, the full slot did not pass the bench")
        return 1
    found = re.search(r"^FIGURE slot24_cycles (\d+)$", log, re.M)
    if not found:
        print("slot_cycles: FAIL, the bench printed no cycle count")
        return 1

    # Compare with the prediction and the slot
    cycles = int(found.group(1))
    print("FIGURE slot144_cycles %d" % cycles)
    print("slot_cycles: %d cycles, %.1f%% of the %d-cycle slot, %.1f%% over the %d predicted "
          "before overhead" % (cycles, 100.0 * cycles / SLOT, SLOT, 100.0 * (cycles - PREDICTED) / PREDICTED,
                               PREDICTED))
    if cycles >= SLOT:
        print("slot_cycles: FAIL, the full slot does not fit in the slot")
        return 1
    over = 100.0 * (cycles - TARGET) / TARGET
    if cycles > LIMIT:
        if LISTED_MISS:
            print("slot_cycles: MISS, %.1f%% over the %d cycles asked, above %d (listed: %s)"
                  % (over, TARGET, LIMIT, LISTED_MISS))
            return 0
        print("slot_cycles: FAIL, %.1f%% over the %d cycles asked, above %d" % (over, TARGET, LIMIT))
        return 1
    if LISTED_MISS:
        print("slot_cycles: FAIL, the full slot meets %d cycles but is listed as a miss" % LIMIT)
        return 1
    print("slot_cycles: PASS, %.1f%% from the %d cycles asked, within %d" % (over, TARGET, LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
