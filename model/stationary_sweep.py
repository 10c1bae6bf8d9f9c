#!/usr/bin/env python3
# Stationary-user sweep

import argparse
import math
import multiprocessing
import os
import sys
import time

import gen_cases

SLOTS = 40


# Eigenvalues of T = A X

def cholesky(a):
    """Lower factor L of a Hermitian positive definite matrix, with A = L L^H."""
    size = len(a)
    low = [[0j] * size for _ in range(size)]
    for j in range(size):
        root = math.sqrt(a[j][j].real - sum(abs(low[j][k]) ** 2 for k in range(j)))
        low[j][j] = complex(root)
        for i in range(j + 1, size):
            low[i][j] = (a[i][j] - sum(low[i][k] * low[j][k].conjugate() for k in range(j))) / root
    return low


def hermitian_eigenvalues(m, sweeps=40):
    """Eigenvalues of a Hermitian matrix by cyclic Jacobi rotations, in ascending order."""
    size = len(m)
    m = [list(row) for row in m]
    scale = sum(abs(v) ** 2 for row in m for v in row)
    for _ in range(sweeps):
        off = sum(abs(m[p][q]) ** 2 for p in range(size) for q in range(p + 1, size))
        if off <= 1e-24 * scale:
            break
        for p in range(size - 1):
            for q in range(p + 1, size):
                r = abs(m[p][q])
                if r == 0.0:
                    continue

                # Turn the pair's entry real, then rotate it to zero
                phase = m[p][q] / r
                theta = (m[q][q].real - m[p][p].real) / (2 * r)
                t = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1))
                cos = 1 / math.sqrt(t * t + 1)
                sin = t * cos
                back = phase.conjugate()
                for row in m:
                    x, y = row[p], row[q]
                    row[p] = x * cos - y * sin * back
                    row[q] = x * sin + y * cos * back
                row_p, row_q = m[p], m[q]
                for k in range(size):
                    x, y = row_p[k], row_q[k]
                    row_p[k] = x * cos - y * sin * phase
                    row_q[k] = x * sin + y * cos * phase
    return sorted(m[k][k].real for k in range(size))


def product_range(low, estimate):
    """Smallest and largest eigenvalue of A X for A = L L^H and the estimate (Xm, eX).

    A X = L (L^H X L) L^-1, so its eigenvalues are those of the Hermitian L^H X L and real."""
    xm, e_x = estimate
    scale = 2.0 ** e_x
    size = len(low)
    x = [[complex(*v) * scale for v in row] for row in xm]
    right = [[sum(x[r][k] * low[k][c] for k in range(size)) for c in range(size)]
             for r in range(size)]
    middle = [[sum(low[k][r].conjugate() * right[k][c] for k in range(size)) for c in range(size)]
              for r in range(size)]
    values = hermitian_eigenvalues(middle)
    return values[0], values[-1]


# One draw

def run_draw(seed):
    case = gen_cases.Case("stationary", seed)
    records = gen_cases.add_stationary_users(case, seed, SLOTS, check=False, verbose=False)
    lost = gen_cases.stationary_misses(records)
    starts = []
    for record in records[gen_cases.SETTLE_SLOTS:]:
        update = record["update"]
        if not update["warm"]:
            continue
        low = cholesky(record["a"])
        starts.append(dict(slot=record["slot"], restart=update["restart"],
                           negative=update["diagonal"][0] < 0, saturated=update["steps"] > 0,
                           start=product_range(low, record["start"]),
                           after=product_range(low, record["estimate"])))
    return seed, lost, starts


# Summary

def extent(starts, key):
    if not starts:
        return "none"
    return "%.3f to %.3f" % (min(s[key][0] for s in starts), max(s[key][1] for s in starts))


def quantiles(values):
    ordered = sorted(values)
    if not ordered:
        return "none"
    picks = [ordered[min(len(ordered) - 1, int(q * len(ordered)))] for q in (0.01, 0.5, 0.99)]
    return "%.3f, %.3f, %.3f, %.3f, %.3f" % tuple([ordered[0]] + picks + [ordered[-1]])


def main():
    parser = argparse.ArgumentParser(description="Stationary users through the model, many draws")
    parser.add_argument("--draws", type=int, default=399, help="channel draws, seeds 1 on")
    parser.add_argument("--workers", type=int, default=min(12, os.cpu_count() or 1),
                        help="worker processes")
    args = parser.parse_args()
    began = time.time()
    settled = gen_cases.SETTLE_SLOTS
    print("stationary_sweep: %d draws of %d slots on %d workers, slots %d to %d checked"
          % (args.draws, SLOTS, args.workers, settled, SLOTS - 1))

    results = []
    with multiprocessing.Pool(args.workers) as pool:
        for done, (seed, lost, starts) in enumerate(pool.imap(run_draw, range(1, args.draws + 1)), 1):
            results.append((seed, lost, starts))
            kept = [s for s in starts if not s["restart"]]
            print("stationary_sweep: draw %d (%d of %d, %.0f s), %d layer-slots lost%s; kept warm "
                  "starts, T at the start %s, after the update %s; %d restarts"
                  % (seed, done, args.draws, time.time() - began, len(lost),
                     " (slot, layer) %s" % lost if lost else "", extent(kept, "start"),
                     extent(kept, "after"), len(starts) - len(kept)))
            sys.stdout.flush()

    # Count lost layers, then the eigenvalues of every warm start
    losing = [seed for seed, lost, _ in results if lost]
    lost_pairs = [(seed, slot, layer) for seed, lost, _ in results for slot, layer in lost]
    per_layer = [sum(1 for _, _, layer in lost_pairs if layer == l) for l in range(4)]
    starts = [s for _, _, draw in results for s in draw]
    kept = [s for s in starts if not s["restart"]]
    print("stationary_sweep: %d draws of %d slots in %.0f s"
          % (args.draws, SLOTS, time.time() - began))
    print("stationary_sweep: draws that lose a layer: %d of %d%s"
          % (len(losing), args.draws, " (%s)" % ", ".join(str(s) for s in losing) if losing else ""))
    print("stationary_sweep: layer-slots lost: %d of %d (layers 0 to 3: %s)"
          % (len(lost_pairs), 4 * (SLOTS - settled) * args.draws,
             ", ".join(str(n) for n in per_layer)))
    print("stationary_sweep: warm starts in slots %d to %d: %d, of which %d kept and %d restarted"
          % (settled, SLOTS - 1, len(starts), len(kept), len(starts) - len(kept)))
    print("stationary_sweep: eigenvalues over the kept warm starts as smallest, 1%, median, 99%, "
          "largest")
    for label, key in (("T = A X at the start", "start"), ("A X' after the update", "after")):
        print("stationary_sweep:   %s, smallest eigenvalue: %s" % (label, quantiles(s[key][0] for s in kept)))
        print("stationary_sweep:   %s, largest eigenvalue:  %s" % (label, quantiles(s[key][1] for s in kept)))
    below = sum(1 for s in kept if s["after"][0] <= 0)
    print("stationary_sweep: kept warm starts whose A X' has an eigenvalue at or below 0: %d" % below)
    negative = sum(1 for s in kept if s["negative"])
    print("stationary_sweep: kept warm starts with a diagonal of Tm below 0 at the start: %d" % negative)
    saturated = sum(1 for s in kept if s["saturated"])
    print("stationary_sweep: kept warm starts scaled further on a saturated part of U: %d"
          % saturated)
    restarted = [s for s in starts if s["restart"]]
    if restarted:
        print("stationary_sweep: restarted warm starts, T = A X at the start %s"
              % extent(restarted, "start"))

    # List each lost layer-slot with its warm start
    for seed, lost, draw in results:
        for slot, layer in lost:
            start = [s for s in draw if s["slot"] == slot]
            if start:
                s = start[0]
                print("stationary_sweep: draw %d, slot %d, layer %d lost; %s start, T at the start "
                      "%.3f to %.3f, A X' %.3f to %.3f"
                      % (seed, slot, layer, "restarted" if s["restart"] else "kept",
                         s["start"][0], s["start"][1], s["after"][0], s["after"][1]))
            else:
                print("stationary_sweep: draw %d, slot %d, layer %d lost after a cold start"
                      % (seed, slot, layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
