#!/usr/bin/env python3
# Fading-user sweep

import argparse
import multiprocessing
import os
import sys
import time

import gen_cases


# One draw

def run_draw(job):
    seed, slots, correlation = job
    case = gen_cases.Case("fading", seed)
    records = gen_cases.add_fading_users(case, seed, slots, correlation, verbose=False)
    updates = [record["update"] for record in records]
    kept = [record["kept"] for record in records]

    # Find the longest run of kept estimates
    longest = 0
    run = 0
    for value in kept:
        run = run + 1 if value else 0
        longest = max(longest, run)

    return dict(seed=seed,
                lost=gen_cases.stationary_misses(records),
                unchanged=gen_cases.unchanged_probes(records),
                scaled=sum(1 for u in updates if u.get("steps", 0) > 0),
                levels=max(u.get("steps", 0) for u in updates),
                restarts=[record["slot"] for record in records if record["update"]["restart"]],
                kept=sum(kept), longest=longest)


# Summary

def main():
    parser = argparse.ArgumentParser(description="Users on a fading channel through the model, many draws")
    parser.add_argument("--draws", type=int, default=200, help="channel draws, seeds 1 on")
    parser.add_argument("--slots", type=int, default=30, help="slots per draw")
    parser.add_argument("--correlation", type=float, default=gen_cases.FADING_CORRELATION,
                        help="correlation of each channel entry from one slot to the next")
    parser.add_argument("--workers", type=int, default=min(4, os.cpu_count() or 1),
                        help="worker processes")
    args = parser.parse_args()
    began = time.time()
    settled = gen_cases.SETTLE_SLOTS
    print("fading_sweep: %d draws of %d slots at correlation %.3f on %d workers, layers checked in "
          "slots %d to %d" % (args.draws, args.slots, args.correlation, args.workers, settled,
                              args.slots - 1))

    results = []
    jobs = [(seed, args.slots, args.correlation) for seed in range(1, args.draws + 1)]
    with multiprocessing.Pool(args.workers) as pool:
        for done, result in enumerate(pool.imap(run_draw, jobs), 1):
            results.append(result)
            print("fading_sweep: draw %d (%d of %d, %.0f s), %d updates scaled further (extra "
                  "levels at most %d), %d kept (longest run %d), %d probes unchanged, %d layer-slots "
                  "lost%s"
                  % (result["seed"], done, args.draws, time.time() - began, result["scaled"],
                     result["levels"], result["kept"], result["longest"], len(result["unchanged"]),
                     len(result["lost"]),
                     " (slot, layer) %s" % result["lost"] if result["lost"] else ""))
            sys.stdout.flush()

    # Count updates, probes and lost layers over every draw
    updates = args.draws * args.slots
    restarts = [slot for r in results for slot in r["restarts"]]
    later = [slot for slot in restarts if slot > 0]
    lost = [(r["seed"], slot, layer) for r in results for slot, layer in r["lost"]]
    per_layer = [sum(1 for _, _, layer in lost if layer == l) for l in range(4)]
    losing = [r["seed"] for r in results if r["lost"]]
    probes = sum(max(0, args.slots - gen_cases.PROBE_FROM) for _ in results)
    print("fading_sweep: %d draws of %d slots at correlation %.3f in %.0f s"
          % (args.draws, args.slots, args.correlation, time.time() - began))
    print("fading_sweep: updates: %d, of which %d scaled further (extra levels at most %d in "
          "one update), %d kept the stored estimate" % (updates, sum(r["scaled"] for r in results),
                                                    max(r["levels"] for r in results),
                                                    sum(r["kept"] for r in results)))
    print("fading_sweep: longest run of kept estimates: %d slots" % max(r["longest"] for r in results))
    print("fading_sweep: restarts: %d in slot 0 (the start of lambda I alone) and %d later%s"
          % (len(restarts) - len(later), len(later),
             " (slots %s)" % sorted(later) if later else ""))
    print("fading_sweep: probe outputs equal to the slot before, from slot %d on: %d of %d, in %d "
          "draws" % (gen_cases.PROBE_FROM, sum(len(r["unchanged"]) for r in results), probes,
                     sum(1 for r in results if r["unchanged"])))
    print("fading_sweep: layer-slots lost from slot %d on: %d of %d (layers 0 to 3: %s) in %d draws"
          % (settled, len(lost), 4 * max(0, args.slots - settled) * args.draws,
             ", ".join(str(n) for n in per_layer), len(losing)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
