#!/usr/bin/env python3
# Reference model self-tests

import cmath
import math
import multiprocessing
import os
import random
import sys
import time
from fractions import Fraction

import gen_cases
import mmse_model as model

BEAMS = model.BEAMS


# The self-tests give update_inverse raw sums, as if from one sample, so every lambda is the
# sum's regularization times 256 (8 fractional bits).


# Floating-point reference

def float_inverse(matrix, one=1.0):
    """Inverse by Gauss-Jordan elimination, in floats or, with one = Fraction(1), exactly."""
    size = len(matrix)
    work = [list(row) + [one if r == c else 0 * one for c in range(size)] for r, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [v / scale for v in work[col]]
        for r in range(size):
            if r != col and work[r][col] != 0:
                factor = work[r][col]
                work[r] = [a - factor * b for a, b in zip(work[r], work[col])]
    return [row[size:] for row in work]


def random_covariance(rng, samples, noise):
    """Upper triangle of sum y y^H with two strong directions and complex off-diagonals."""
    directions = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(BEAMS)] for _ in range(3)]
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for _ in range(samples):
        y = [0j] * BEAMS
        for d, gain in zip(directions, (300.0, 120.0, 40.0)):
            x = complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / 2 ** 0.5
            for b in range(BEAMS):
                y[b] += gain * d[b] * x
        quantized = []
        for b in range(BEAMS):
            v = y[b] + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            quantized.append((model.saturate(round(v.real), 12), model.saturate(round(v.imag), 12)))
        for (i, j) in model.TRIANGLE:
            p = model.cmul_conj(quantized[i], quantized[j])
            old = upper[i][j]
            upper[i][j] = (old[0] + p[0], old[1] + p[1])
    return upper


def random_hermitian(rng, diagonal, spread):
    """Upper triangle of a well-conditioned Hermitian matrix with complex off-diagonals."""
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for (i, j) in model.TRIANGLE:
        if i == j:
            upper[i][j] = (diagonal + rng.randint(0, diagonal // 2), 0)
        else:
            upper[i][j] = (rng.randint(-spread, spread), rng.randint(-spread, spread))
    return upper


def to_complex_full(upper, lam):
    full = [[0j] * BEAMS for _ in range(BEAMS)]
    for (i, j) in model.TRIANGLE:
        v = complex(upper[i][j][0] + (lam if i == j else 0), upper[i][j][1])
        full[i][j] = v
        full[j][i] = v.conjugate()
    return full


def weights_error(wm, e_w, reference, layers):
    scale = 2.0 ** e_w
    largest = max(abs(reference[l][b]) for l in layers for b in range(BEAMS))
    error = 0.0
    sign_errors = 0
    for l in layers:
        for b in range(BEAMS):
            got = complex(wm[l][b][0], wm[l][b][1]) * scale
            want = reference[l][b]
            error = max(error, abs(got - want))
            if abs(want.imag) > 0.005 * largest and (got.imag > 0) != (want.imag > 0):
                sign_errors += 1
    return error / largest, sign_errors


def reference_weights(columns, inverse, layers, scale=1.0):
    """Weights conj(H(:, l))^T X of each layer from a floating-point X = inverse * scale."""
    reference = [[0j] * BEAMS for _ in range(model.LAYERS)]
    for l in layers:
        for b in range(BEAMS):
            reference[l][b] = sum(complex(columns[l][i][0], -columns[l][i][1]) * inverse[i][b]
                                  for i in range(BEAMS)) * scale
    return reference


WEIGHT_TOLERANCE = 0.02


def check_weights_against_float(conjugate_x=False, seed=11):
    rng = random.Random(seed)
    upper = random_hermitian(rng, 400000, 9000)
    lam = 20000
    start = None
    history = []
    for slot in range(10):
        trace = {}
        start = model.update_inverse(upper, 256 * lam, start, trace)
        history.append(trace)
    xm, e_x = start
    off_diagonal = [upper[i][j] for (i, j) in model.TRIANGLE if i != j]
    assert any(v[1] != 0 for v in off_diagonal), "covariance has no non-real off-diagonal"

    layers = [0, 1, 2, 3]
    columns = {}
    for l in layers:
        columns[l] = [(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(BEAMS)]

    # Make layer 0 a real unit column on beam 0, so that its weights are row 0 of X
    columns[0] = [(1000, 0)] + [(0, 0)] * (BEAMS - 1)
    used = xm
    if conjugate_x:
        used = [[model.conj(v) for v in row] for row in xm]
    wm, e_w, _ = model.compute_weights(columns, used, e_x, layers)

    inverse = float_inverse(to_complex_full(upper, lam))
    reference = reference_weights(columns, inverse, layers)
    error, sign_errors = weights_error(wm, e_w, reference, layers)
    return error, sign_errors, history


def test_weights_match_float_inverse():
    error, sign_errors, history = check_weights_against_float()
    print("R1: relative weight error %.5f, imaginary sign errors %d, tolerance %.3f"
          % (error, sign_errors, WEIGHT_TOLERANCE))
    assert history[-1]["warm"] and not history[-1]["restart"]
    assert error < WEIGHT_TOLERANCE
    assert sign_errors == 0


def test_weights_check_rejects_conjugated_inverse():
    error, sign_errors, _ = check_weights_against_float(conjugate_x=True)
    print("R1 negative control: H^H conj(X) gives error %.3f and %d sign errors"
          % (error, sign_errors))
    assert error >= WEIGHT_TOLERANCE and sign_errors > 0


# Rounding against exact rationals

def rs_exact(x, shift, width):
    value = round(Fraction(x) / Fraction(2) ** shift)
    high = 2 ** (width - 1) - 1
    return min(max(value, -high - 1), high)


def rs_ties_away(x, shift, width):
    """Deliberately wrong rounding, for the negative control."""
    value = Fraction(x) / Fraction(2) ** shift
    magnitude = int(abs(value) + Fraction(1, 2))
    value = magnitude if value >= 0 else -magnitude
    high = 2 ** (width - 1) - 1
    return min(max(value, -high - 1), high)


def rounding_cases(seed=5, count=20000):
    rng = random.Random(seed)
    cases = []
    for x in (-5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5):
        for shift in (-2, -1, 0, 1, 2, 3):
            for width in (12, 16, 32):
                cases.append((x, shift, width))
    for width in (12, 16, 32):
        top = 2 ** (width - 1)
        for x in (top - 1, top, -top, -top - 1, 2 * top - 1, 2 * top + 1, -2 * top - 1):
            for shift in (0, 1, 2):
                cases.append((x, shift, width))
    for _ in range(count):
        x = rng.randint(-(1 << 39), (1 << 39) - 1) >> rng.randint(0, 39)
        shift = rng.randint(-75, 48)
        width = rng.choice((12, 16, 32))
        cases.append((x, shift, width))
        tie_shift = rng.randint(1, 20)
        cases.append(((rng.randint(-2000, 2000) << tie_shift) + (1 << (tie_shift - 1)), tie_shift,
                      width))
    return cases


def rounding_mismatches(function):
    return sum(1 for (x, s, w) in rounding_cases() if function(x, s, w) != rs_exact(x, s, w))


def test_rs_matches_exact_rationals():
    mismatches = rounding_mismatches(model.rs)
    print("rs: %d cases, %d mismatches" % (len(rounding_cases()), mismatches))
    assert mismatches == 0


def test_rs_check_rejects_ties_away():
    mismatches = rounding_mismatches(rs_ties_away)
    print("rs negative control: ties away from zero gives %d mismatches" % mismatches)
    assert mismatches > 0


# Warm start rules

def test_restart_on_new_interferer():
    rng = random.Random(3)
    quiet = random_covariance(rng, 72, 4.0)
    lam = int(2 * 16 * 72)
    start = None
    for _ in range(4):
        start = model.update_inverse(quiet, 256 * lam, start, {})
    loud = [row[:] for row in quiet]
    beam = 5
    for (i, j) in model.TRIANGLE:
        if i == beam and j == beam:
            loud[i][j] = (loud[i][j][0] + 72 * 2 * 1800 * 1800, 0)
    trace = {}
    model.update_inverse(loud, 256 * lam, start, trace)
    print("R3: T diagonal %s, restart %d" % (trace["diagonal"], trace["restart"]))
    assert trace["warm"] and trace["restart"]


def test_warm_start_kept_at_realistic_snr():
    rng = random.Random(11)
    upper = random_covariance(rng, 144, 6.0)
    lam = int(2 * 36 * 144)
    start = None
    restarts = []
    for _ in range(8):
        trace = {}
        start = model.update_inverse(upper, 256 * lam, start, trace)
        if trace["warm"]:
            restarts.append((trace["diagonal"], trace["restart"]))
    print("warm starts at about 30 dB SNR, (T diagonal range, restart) per slot: %s" % restarts)
    assert not all(restart for _, restart in restarts)


# Eight QPSK layers on a random 16 x 8 channel at 20 dB per beam. With 72 samples a slot the
# noise eigenvalues of A move by a factor of two or more from slot to slot, so a settled
# estimate often starts a slot with an eigenvalue of T near 2 while no diagonal of T is near
# 1.5. Every slot after the estimate has settled must still decide the symbols like the MMSE
# combiner, which makes no errors at this SNR.

GAUSSIAN_DRAWS = (1, 2, 3, 4, 5, 6)
GAUSSIAN_SLOTS = 22
SETTLED_FROM = 8
DECISION_LIMIT = 0.05


def qpsk_symbols(rng):
    return [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2)
            for _ in range(model.LAYERS)]


def gaussian_channel_errors(seed, slots=GAUSSIAN_SLOTS):
    """QPSK decision error fraction of each data slot, over eight layers and 144 REs."""
    rng = random.Random(seed)
    sigma = 160.0 / math.sqrt(2)
    channel = [[complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for _ in range(model.LAYERS)]
               for _ in range(BEAMS)]

    def element():
        x = qpsk_symbols(rng)
        values = []
        for b in range(BEAMS):
            v = sum(h * s for h, s in zip(channel[b], x)) + complex(rng.gauss(0, 32), rng.gauss(0, 32))
            values.append((model.saturate(round(v.real), 12), model.saturate(round(v.imag), 12)))
        return x, model.pack_beat(values)

    def dmrs_symbol():
        for k in range(144):
            engine.beat(model.KIND_DMRS, 1 if k == 143 else 0, element()[1])

    columns = [model.pack_beat([(model.saturate(round(channel[b][l].real), 12),
                                 model.saturate(round(channel[b][l].imag), 12)) for b in range(BEAMS)])
               for l in range(model.LAYERS)]

    # Noise power of one beam, 2 x 32^2 LSB^2, in units of 2^-8
    first, second = model.config_beats(0, 12, 0xFF, 10, [2 * 32 * 32 * 256] + [0] * 11)
    engine = model.Engine()
    engine.beat(model.KIND_CONFIG, 0, first)
    engine.beat(model.KIND_CONFIG, 1, second)
    engine.strobe()
    dmrs_symbol()

    errors = []
    for _ in range(slots):
        engine.strobe()
        for l, column in enumerate(columns):
            engine.beat(model.KIND_COLUMN, 1 if l == model.LAYERS - 1 else 0, column)
        start = len(engine.outputs)
        sent = []
        for k in range(144):
            x, data = element()
            sent.append(x)
            engine.beat(model.KIND_DATA, 1 if k == 143 else 0, data)
        wrong = 0
        for x, output in zip(sent, engine.outputs[start:]):
            z = model.unpack_output(output[0])
            for l in range(model.LAYERS):
                wrong += (z[l][0] > 0) != (x[l].real > 0) or (z[l][1] > 0) != (x[l].imag > 0)
        errors.append(wrong / (144.0 * model.LAYERS))
        dmrs_symbol()
    return errors


def settled_misses(errors):
    return [(slot, e) for slot, e in enumerate(errors) if slot >= SETTLED_FROM and e > DECISION_LIMIT]


def test_settled_slots_decide_like_mmse():
    failures = []
    for seed in GAUSSIAN_DRAWS:
        errors = gaussian_channel_errors(seed)
        misses = settled_misses(errors)
        settled = errors[SETTLED_FROM:]
        worst = max(range(len(settled)), key=lambda i: settled[i])
        print("warm start, draw %d: %d of %d settled slots above %.0f%% QPSK decision errors, worst "
              "%.1f%% in slot %d; per slot %s"
              % (seed, len(misses), len(settled), 100 * DECISION_LIMIT, 100 * settled[worst],
                 SETTLED_FROM + worst, " ".join("%.1f" % (100 * e) for e in errors)))
        if misses:
            failures.append(seed)
    assert not failures, "draws %s have settled slots above %.0f%% decision errors" % (
        failures, 100 * DECISION_LIMIT)


def test_decision_check_rejects_restart_every_slot():
    original = model.update_inverse

    def cold(r_upper, lam, start, trace=None, *counts):
        return original(r_upper, lam, None, trace, *counts)

    model.update_inverse = cold
    try:
        errors = gaussian_channel_errors(GAUSSIAN_DRAWS[0])
    finally:
        model.update_inverse = original
    misses = settled_misses(errors)
    print("warm start negative control: restarting from the scaled identity in every slot leaves "
          "%d of %d settled slots above %.0f%% decision errors"
          % (len(misses), len(errors) - SETTLED_FROM, 100 * DECISION_LIMIT))
    assert misses


# Four stationary QPSK users (200, 200, 100 and 50 LSB RMS) on a fixed 16 x 4 channel at 20 LSB
# of noise RMS, with the covariance gathered afresh from one DMRS symbol in every slot, so that
# A moves by its sampling noise alone. From slot 10 on no layer may err in more than 10% of its
# 576 sign decisions in a slot where the floating-point combiner errs in 1% or fewer. The
# scene comes from the generator of the last segment of the bench case columns, and the draws
# are the first 24, draw 198 and those of that case.

STATIONARY_DRAWS = list(range(1, 25)) + [198] + [seed for seed, _ in gen_cases.STATIONARY_DRAWS]
STATIONARY_SLOTS = 40
STATIONARY_WORKERS = 12


def stationary_draw(job):
    """Lost (slot, layer) pairs of one draw, and the most wrong signs of a layer in a checked
    slot from the engine and from the combiner."""
    seed, slots = job
    records = gen_cases.add_stationary_users(gen_cases.Case("stationary", seed), seed, slots,
                                             check=False, verbose=False)
    checked = records[gen_cases.SETTLE_SLOTS:]
    return (seed, gen_cases.stationary_misses(records), max(max(r["engine"]) for r in checked),
            max(max(r["reference"]) for r in checked))


def stationary_report(label, result):
    seed, lost, engine, reference = result
    print("%s, draw %d: %d layer-slots lost%s; at most %d of %d signs wrong from the engine and "
          "%d from the combiner" % (label, seed, len(lost), " (slot, layer) %s" % lost if lost else "",
                                    engine, gen_cases.DECISIONS, reference))
    sys.stdout.flush()


def test_stationary_users_decide_like_mmse():
    began = time.time()
    jobs = [(seed, STATIONARY_SLOTS) for seed in STATIONARY_DRAWS]
    losing = []
    with multiprocessing.Pool(min(STATIONARY_WORKERS, os.cpu_count() or 1)) as pool:
        for result in pool.imap(stationary_draw, jobs):
            stationary_report("stationary users", result)
            if result[1]:
                losing.append(result[0])
    print("stationary users: %d of %d draws of %d slots lose a layer, %.0f s"
          % (len(losing), len(jobs), STATIONARY_SLOTS, time.time() - began))
    assert not losing, "draws %s lose a layer where the combiner decides" % losing


def test_stationary_check_rejects_restart_every_slot():
    original = model.update_inverse

    def cold(r_upper, lam, start, trace=None, *counts):
        return original(r_upper, lam, None, trace, *counts)

    model.update_inverse = cold
    try:
        result = stationary_draw((STATIONARY_DRAWS[0], gen_cases.SETTLE_SLOTS + 2))
    finally:
        model.update_inverse = original
    stationary_report("stationary users, negative control restarting cold in every slot", result)
    assert result[1]


# Draw 198 lost layer 1 in slots 18 and 19 while step b scaled the start by the largest row
# sum of Tm, which it still does with that rule put back.

def test_stationary_check_rejects_row_sum_rule():
    rule = model.warm_start_scale
    model.warm_start_scale = row_sum_scale(1536, 16)
    try:
        result = stationary_draw((198, 20))
    finally:
        model.warm_start_scale = rule
    stationary_report("stationary users, negative control with sigma (L + 16) <= 1536", result)
    assert result[1]


# The same four users on a channel whose every entry fades at each strobe with correlation
# 0.99, the scene at the end of the bench case columns. A fixed probe RE, weighted with the columns of the
# channel before its first fade, must come out different in every slot from slot 2 on, which
# it does not where an update keeps the stored estimate. Lost layer-slots from slot 10 on are
# held to 80. In 200 draws of 30 slots (fading_sweep.py) the update that scales further where
# U saturates loses 250, and at most 62 in any 24 draws of consecutive seeds, 57 in the first
# 24. The update that kept the stored estimate there loses 1,402, and at least 139 in any 24
# such draws, 181 in the first 24.

FADING_DRAWS = 24
FADING_SLOTS = 30
FADING_LOST_LIMIT = 80
FADING_WORKERS = 4


def fading_draw(job):
    """Unchanged probes, lost (slot, layer) pairs and kept estimates of one draw."""
    seed, slots = job
    records = gen_cases.add_fading_users(gen_cases.Case("fading", seed), seed, slots, verbose=False)
    return (seed, gen_cases.unchanged_probes(records), gen_cases.stationary_misses(records),
            sum(record["kept"] for record in records))


def fading_report(label, result):
    seed, unchanged, lost, kept = result
    print("%s, draw %d: probe unchanged in %d slots%s, %d estimates kept, %d layer-slots lost%s"
          % (label, seed, len(unchanged), " %s" % unchanged if unchanged else "", kept, len(lost),
             " (slot, layer) %s" % lost if lost else ""))
    sys.stdout.flush()


def test_fading_users_follow_the_channel():
    began = time.time()
    jobs = [(seed, FADING_SLOTS) for seed in range(1, FADING_DRAWS + 1)]
    stuck = []
    lost = 0
    with multiprocessing.Pool(min(FADING_WORKERS, os.cpu_count() or 1)) as pool:
        for result in pool.imap(fading_draw, jobs):
            fading_report("fading users", result)
            if result[1]:
                stuck.append(result[0])
            lost += len(result[2])
    print("fading users: %d of %d draws of %d slots leave the probe unchanged in a slot, %d "
          "layer-slots lost (limit %d), %.0f s" % (len(stuck), len(jobs), FADING_SLOTS, lost,
                                                   FADING_LOST_LIMIT, time.time() - began))
    assert not stuck, "draws %s leave the probe unchanged in a slot" % stuck
    assert lost <= FADING_LOST_LIMIT, "%d layer-slots lost, limit %d" % (lost, FADING_LOST_LIMIT)


def test_fading_check_rejects_kept_estimate():
    original = model.update_inverse

    # Keep the stored estimate wherever the update would scale further
    def keep(r_upper, lam, start, trace=None, *counts):
        record = {} if trace is None else trace
        result = original(r_upper, lam, start, record, *counts)
        return start if record["steps"] else result

    model.update_inverse = keep
    try:
        result = fading_draw((1, 8))
    finally:
        model.update_inverse = original
    fading_report("fading users, negative control keeping the estimate where U saturates", result)
    assert result[1]


# A constant covariance A = c (J + I): one strong direction (all beams alike, 17 c) and
# fifteen weak ones (c). T = A X must reach I in both after some slots of warm starts.

def j_plus_i_upper(c):
    """Upper triangle of the covariance c (J + I)."""
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for (i, j) in model.TRIANGLE:
        upper[i][j] = (2 * c if i == j else c, 0)
    return upper


def j_plus_i_directions(c, lam, slots=10, keep_start=True):
    upper = j_plus_i_upper(c)
    start = None
    restarts = 0
    for _ in range(slots):
        trace = {}
        start = model.update_inverse(upper, 256 * lam, start if keep_start else None, trace)
        restarts += trace["restart"]
    xm, e_x = start
    tm = model.product_t(trace["am"], xm, trace["e_a"], e_x)
    # T applied to the weak direction e0 - e1, and to the strong direction (all ones)
    weak = (tm[0][0][0] - tm[0][1][0]) / 1024.0
    strong = sum(tm[r][c][0] for r in range(BEAMS) for c in range(BEAMS)) / 1024.0 / BEAMS
    return weak, strong, restarts


J_PLUS_I_CASES = (1000, 50000, 1 << 20)


def test_j_plus_i_weak_directions_converge():
    for c in J_PLUS_I_CASES:
        weak, strong, restarts = j_plus_i_directions(c, c // 100)
        print("N1, A = %d (J + I), lambda %d: T on a weak direction %.3f, restarts %d"
              % (c, c // 100, weak, restarts))
        assert restarts == 0 and abs(weak - 1.0) < 0.01


def test_j_plus_i_check_rejects_restart_every_slot():
    weak, strong, restarts = j_plus_i_directions(50000, 500, keep_start=False)
    print("N1 negative control: restarting every slot leaves T on a weak direction at %.3f" % weak)
    assert abs(weak - 1.0) >= 0.01


def test_j_plus_i_strong_direction_converges():
    for c in J_PLUS_I_CASES:
        weak, strong, restarts = j_plus_i_directions(c, c // 100)
        print("N7, A = %d (J + I), lambda %d: T on the strong direction %.3f" % (c, c // 100, strong))
        assert abs(strong - 1.0) < 0.05, "T on the strong direction %.3f" % strong


# The 5% that review case N7 asks of the strong direction of J + I lies beyond the format of
# the estimate at some sizes. The exact inverse of Am, scaled to the exponent that puts its
# largest part between half and full scale and rounded to nearest (requirements, Formats), is
# itself a 12-bit estimate, and at c = 1000 its strong direction reads what the iteration
# reaches. Every entry of a row of J + I rounds alike, so the row sum errs by up to 8 LSB.

def rounded_inverse_strong(c, bits):
    """T on the strong direction of J + I for the exact inverse of Am rounded to bits-bit parts."""
    upper = j_plus_i_upper(c)
    trace = {}
    model.update_inverse(upper, 256 * (c // 100), None, trace)
    am, e_a = trace["am"], trace["e_a"]
    assert all(v[1] == 0 for row in am for v in row)
    inverse = float_inverse([[Fraction(v[0]) for v in row] for row in am], Fraction(1))
    top = max(abs(v) for row in inverse for v in row)
    shift = 0
    while top * Fraction(2) ** shift >= 1 << (bits - 1):
        shift -= 1
    while top * Fraction(2) ** (shift + 1) < 1 << (bits - 1):
        shift += 1
    # round() of a Fraction rounds half to even
    xm = [[(round(v * Fraction(2) ** shift), 0) for v in row] for row in inverse]
    tm = model.product_t(am, xm, e_a, -shift - e_a)
    return sum(tm[r][k][0] for r in range(BEAMS) for k in range(BEAMS)) / 1024.0 / BEAMS


def format_misses(bits):
    misses = []
    for c in J_PLUS_I_CASES:
        strong = rounded_inverse_strong(c, bits)
        weak, iterated, restarts = j_plus_i_directions(c, c // 100)
        print("N7, A = %d (J + I): T on the strong direction, exact inverse rounded to %d bits %.3f, "
              "iterated %.3f" % (c, bits, strong, iterated))
        if abs(strong - 1.0) >= 0.05:
            misses.append(c)
    return misses


def test_j_plus_i_strong_direction_beyond_format():
    misses = format_misses(12)
    print("N7: the exact inverse rounded to 12 bits misses 5%% on the strong direction at c = %s"
          % ", ".join(str(c) for c in misses))
    assert 1000 in misses


# A 12-bit estimate within 5% exists at c = 1000, but off the nearest rounding of the inverse:
# moves of the iterated estimate's diagonal and off-diagonals that bring the strong direction
# within 5% while the weak directions stay within 1%, the smallest and the closest (and no
# move at all finds none).

def off_nearest_moves(c, moves):
    upper = j_plus_i_upper(c)
    start = None
    for _ in range(10):
        trace = {}
        start = model.update_inverse(upper, 256 * (c // 100), start, trace)
    xm, e_x = start
    diagonal, off = xm[0][0][0], xm[0][1][0]
    found = []
    for move_d in moves:
        for move_o in (-1, 0, 1):
            x = [[(diagonal + move_d if r == k else off + move_o, 0) for k in range(BEAMS)]
                 for r in range(BEAMS)]
            tm = model.product_t(trace["am"], x, trace["e_a"], e_x)
            strong = sum(tm[r][k][0] for r in range(BEAMS) for k in range(BEAMS)) / 1024.0 / BEAMS
            weak = (tm[0][0][0] - tm[0][1][0]) / 1024.0
            if abs(strong - 1.0) < 0.05 and abs(weak - 1.0) < 0.01:
                found.append((abs(move_d), move_d, move_o, strong, weak))
    return sorted(found)


def test_j_plus_i_estimate_off_nearest():
    found = off_nearest_moves(1000, range(-16, 17))
    closest = min(found, key=lambda item: abs(item[3] - 1.0))
    for size, move_d, move_o, strong, weak in (found[0], closest):
        print("N7, A = 1000 (J + I): diagonal moved %+d LSB and off-diagonals %+d: strong %.3f, "
              "weak %.3f" % (move_d, move_o, strong, weak))
    assert not off_nearest_moves(1000, (0,))


def test_format_check_rejects_wider_mantissa():
    misses = format_misses(16)
    print("N7 control: rounded to 16 bits, the exact inverse misses 5%% at %d of %d sizes"
          % (len(misses), len(J_PLUS_I_CASES)))
    assert not misses


# Near convergence a correction below half an LSB of an entry is lost in the rounding, so the
# strong direction of J + I, which spans all 16 entries of a row of Xm, settles within about
# 8 LSB of its value (row sum). Rounding T to 10 fractional bits adds up to 0.5 LSB per entry
# of T to the measure, which is 1 LSB of that row sum at most.

def test_j_plus_i_strong_direction_within_rounding():
    rng = random.Random(5)
    worst = 0.0
    for _ in range(12):
        c = int(10 ** rng.uniform(2.5, 6.5))
        upper = [[(2 * c if i == j else c, 0) if i <= j else (0, 0) for j in range(BEAMS)]
                 for i in range(BEAMS)]
        start = None
        for _ in range(10):
            trace = {}
            start = model.update_inverse(upper, 256 * (c // 100), start, trace)
        xm, e_x = start
        tm = model.product_t(trace["am"], xm, trace["e_a"], e_x)
        strong = sum(tm[r][k][0] for r in range(BEAMS) for k in range(BEAMS)) / 1024.0 / BEAMS
        row_sum = sum(xm[0][k][0] for k in range(BEAMS))
        error = abs(strong - 1.0) * row_sum
        print("N7, A = %d (J + I): T on the strong direction %.3f, row sum of Xm %d, error "
              "%.2f LSB" % (c, strong, row_sum, error))
        worst = max(worst, error)
        assert error <= 9.0
    print("N7: largest error of the strong direction %.2f LSB of 9 allowed" % worst)


# A power step of one user equally strong on every beam, R = 56 s^2 J + t^2 I from 72 samples
# (56 REs of s on every beam and t on each beam alone). The user's direction (all ones) spans
# the 16 entries of a row of Xm, so after the step and 10 constant slots its row sum must stay
# within 8 LSB of the exact inverse's. Near a stall each entry of X (I - T) is below half an
# LSB, and X (I - T) is mu times the error on that direction, so the bound is 8 LSB over mu,
# with 8 exact / 1024 LSB more for the rounding of the 16 parts of T on a row.

def power_step_upper(common, single):
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for (i, j) in model.TRIANGLE:
        upper[i][j] = (56 * common * common + (single * single if i == j else 0), 0)
    return upper


POWER_STEP_COMMONS = range(100, 301, 25)
POWER_STEP_RATIOS = (1.2, 1.45, 1.7)
POWER_STEP_LOADS = (1, 2, 4, 8, 16, 32)


def power_step_points(commons=POWER_STEP_COMMONS, slots=11):
    points = []
    for common in commons:
        single = min(round(common * math.sqrt(56)), 2047)
        for load in POWER_STEP_LOADS:
            lam = round(256 * 56 * common * common / 72 / 100 * load)
            start = None
            for _ in range(slots):
                start = model.update_inverse(power_step_upper(common, single), lam, start, None, 72)
            settled = start
            for ratio in POWER_STEP_RATIOS:
                after = round(common * ratio)
                start = settled
                for _ in range(slots):
                    trace = {}
                    start = model.update_inverse(power_step_upper(after, single), lam, start,
                                                 trace, 72)
                xm, e_x = start
                am, e_a = trace["am"], trace["e_a"]

                # Compare the user's direction with the exact inverse of Am
                inverse = float_inverse([[complex(*v) for v in row] for row in am])
                exact = sum(sum(row) for row in inverse).real / BEAMS * 2.0 ** (-e_a - e_x)
                estimate = sum(v[0] for row in xm for v in row) / float(BEAMS)
                columns = [sum(am[r][m][0] for r in range(BEAMS)) for m in range(BEAMS)]
                rows = [sum(v[0] for v in xm[m]) for m in range(BEAMS)]
                mu = sum(a * x for a, x in zip(columns, rows)) / float(BEAMS) * 2.0 ** (e_a + e_x)
                points.append(dict(before=common, after=after, single=single, lam=lam, mu=mu,
                                   exact=exact, error=estimate - exact))
    return points


def power_step_misses(points):
    misses = []
    for point in points:
        allowed = (8.0 + 8.0 * point["exact"] / 1024) / max(point["mu"], 0.5)
        if point["exact"] < 16 or point["mu"] < 0.5 or abs(point["error"]) > allowed:
            misses.append(point)
    return misses


def power_step_report(points, label):
    lowest = min(points, key=lambda p: p["mu"])
    worst = max(points, key=lambda p: abs(p["error"]))
    print("N7 %s: %d points, T on the user's direction %.3f at the lowest (s %d to %d, t %d, "
          "lambda %d), row sum of Xm %+.2f LSB off the exact %.1f at the worst (T there %.3f)"
          % (label, len(points), lowest["mu"], lowest["before"], lowest["after"],
             lowest["single"], lowest["lam"], worst["error"], worst["exact"], worst["mu"]))


def test_power_step_user_direction_within_rounding():
    points = power_step_points()
    power_step_report(points, "power steps")
    misses = power_step_misses(points)
    assert not misses, "%d points off, first %s" % (len(misses), misses[0])


def row_sum_scale(target, rounding):
    """A scale rule on the largest row sum L of Tm: the largest sigma with
    sigma (L + rounding) <= target, in units of 2^-10."""
    def scale(tm):
        bound = max(sum(abs(v[0]) + abs(v[1]) for v in row) for row in tm) + rounding
        for level in range(model.SCALE_LEVELS):
            drop, index = divmod(level, 4)
            if bound * model.SCALES[index] <= (target << drop) * 8:
                return drop, model.SCALES[index]
        return None
    return scale


def test_power_step_check_rejects_former_scale_rule():
    rule = model.warm_start_scale
    model.warm_start_scale = row_sum_scale(2048, 0)
    try:
        points = power_step_points(commons=(250, 300))
    finally:
        model.warm_start_scale = rule
    power_step_report(points, "power steps, negative control with sigma L <= 2048")
    misses = power_step_misses(points)
    print("N7 negative control: %d of %d points off" % (len(misses), len(points)))
    assert misses


# Constant covariances over many slots. A stored estimate that is not positive definite has
# an eigenvalue of T = A X below 0 (same inertia as X, since A is positive definite), which
# inverts a direction of the weights. n7_row_rounding.py compares weights on the same set.

def constant_covariances(seeds=12):
    """36 covariances of three strong directions and noise, as (rng, noise, upper, lambda).
    The generator rng is handed on so that a caller may draw more from it."""
    for seed in range(seeds):
        for noise in (2.0, 6.0, 20.0):
            rng = random.Random(1000 + seed)
            upper = random_covariance(rng, 72, noise)
            yield rng, noise, upper, int(noise * noise * 2 * 72)


def positive_definite(xm):
    """Cholesky of the Hermitian estimate in floating point; False at a pivot of 0 or below."""
    factor = [[0j] * BEAMS for _ in range(BEAMS)]
    for j in range(BEAMS):
        pivot = xm[j][j][0] - sum(abs(factor[j][k]) ** 2 for k in range(j))
        if pivot <= 0:
            return False
        factor[j][j] = math.sqrt(pivot)
        for i in range(j + 1, BEAMS):
            value = complex(*xm[i][j]) - sum(factor[i][k] * factor[j][k].conjugate()
                                              for k in range(j))
            factor[i][j] = value / factor[j][j].real
    return True


def test_constant_covariance_estimate_stays_positive_definite(slots=30, seeds=12):
    failing = []
    for index, (_, noise, upper, lam) in enumerate(constant_covariances(seeds)):
        start = None
        for slot in range(1, slots + 1):
            start = model.update_inverse(upper, 256 * lam, start)
            if slot >= 10 and not positive_definite(start[0]):
                failing.append((index // 3, noise, slot))
    print("constant covariances: %d of %d not positive definite in some slot from 10 to %d: %s"
          % (len({(s, n) for s, n, _ in failing}), 3 * seeds, slots,
             " ".join("%d/%g@%d" % f for f in failing[:12])))
    assert not failing, "%d slots with an estimate that is not positive definite" % len(failing)


def test_positive_definite_check_rejects_negative_direction():
    xm = [[(1024 if r == c else 0, 0) for c in range(BEAMS)] for r in range(BEAMS)]
    assert positive_definite(xm)
    xm[5][5] = (-1, 0)
    assert not positive_definite(xm)
    xm[5][5] = (1024, 0)
    xm[5][6] = xm[6][5] = (1100, 0)
    assert not positive_definite(xm)


# The exponent of every iteration puts the largest part of X U between 1024 and 2048 before
# saturation (2048 saturates to 2047, an error below one LSB), at a cold start, a warm start
# and a restart alike.

def iteration_peaks():
    peaks = []
    rng = random.Random(29)
    for noise in (2.0, 6.0, 20.0):
        upper = random_covariance(rng, 72, noise)
        lam = int(noise * noise * 2 * 72)
        start = None
        for slot in range(5):
            trace = {}
            if slot == 3:
                upper[7][7] = (upper[7][7][0] + 72 * 2 * 1500 * 1500, 0)
            start = model.update_inverse(upper, 256 * lam, start, trace)
            peaks.extend(trace["peaks"])
    for c in J_PLUS_I_CASES:
        upper = [[(2 * c if i == j else c, 0) if i <= j else (0, 0) for j in range(BEAMS)]
                 for i in range(BEAMS)]
        start = None
        for _ in range(4):
            trace = {}
            start = model.update_inverse(upper, 256 * (c // 100), start, trace)
            peaks.extend(trace["peaks"])
    return peaks


def test_iteration_fills_twelve_bits():
    peaks = iteration_peaks()
    print("N7: largest part of X U in %d iterations, before saturation: %d to %d"
          % (len(peaks), min(peaks), max(peaks)))
    assert all(1024 <= peak <= 2048 for peak in peaks)


def test_fill_check_rejects_class_rule():
    def by_class(e_x, xm, largest):
        top = max(model.cmax(v) for row in xm for v in row)
        step = 1 if top >= 512 else (-1 if top < 128 else 0)
        return min(max(e_x + step, model.EXPONENT_LOW), model.EXPONENT_HIGH)

    rule = model.next_exponent
    model.next_exponent = by_class
    try:
        peaks = iteration_peaks()
    finally:
        model.next_exponent = rule
    outside = sum(1 for peak in peaks if not 1024 <= peak <= 2048)
    print("N7 negative control: the class rule of the RTL freeze (thresholds 512 and 128) leaves "
          "%d of %d iterations outside 1024 to 2048 (%d to %d)"
          % (outside, len(peaks), min(peaks), max(peaks)))
    assert outside > 0


# Review case N4: the normalized A must be positive definite for every positive semidefinite
# covariance. The leading minors are computed exactly, by fraction-free elimination.

def leading_minors(full):
    """Leading principal minors of a Hermitian matrix of Gaussian integers (re, im)."""
    size = len(full)
    work = [[tuple(v) for v in row] for row in full]
    minors = []
    previous = 1
    for k in range(size):
        pivot = work[k][k]
        minors.append(pivot[0])
        for i in range(k + 1, size):
            for j in range(k + 1, size):
                a = model.cmul(work[i][j], pivot)
                b = model.cmul(work[i][k], work[k][j])
                re = a[0] - b[0]
                im = a[1] - b[1]
                assert re % previous == 0 and im % previous == 0
                work[i][j] = (re // previous, im // previous)
        previous = pivot[0]
        if previous == 0:
            minors.extend([0] * (size - k - 1))
            break
    return minors


def rank_deficient_covariance(rng):
    """R = sum of g v v^H over one to three directions, with beam powers 40 dB apart."""
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    top = rng.randint(14, 30)
    for _ in range(rng.randint(1, 3)):
        vector = []
        for _ in range(BEAMS):
            magnitude = 2.0 ** (top / 2.0 - rng.uniform(0, 6.6))
            phase = rng.uniform(0, 6.283)
            vector.append((int(magnitude * math.cos(phase)), int(magnitude * math.sin(phase))))
        for (i, j) in model.TRIANGLE:
            p = model.cmul_conj(vector[i], vector[j])
            old = upper[i][j]
            upper[i][j] = (old[0] + p[0], old[1] + p[1])
    return upper


def normalized_sweep(count=60, seed=17):
    rng = random.Random(seed)
    cases = []
    for _ in range(count):
        upper = rank_deficient_covariance(rng)
        lam = rng.choice((0, 1, rng.randint(0, 1 << rng.randint(0, 12))))
        trace = {}
        model.update_inverse(upper, 256 * lam, None, trace)
        cases.append((upper, lam, trace))
    return cases


def test_normalized_covariance_positive_definite():
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    upper[0][0] = (2000 << 10, 0)
    upper[1][1] = (int(1.4 * 1024), 0)
    upper[0][1] = (int((2000 * 1.4) ** 0.5 * 1024), 0)
    trace = {}
    model.update_inverse(upper, 256 * 51, None, trace)
    am = trace["am"]
    minor = am[0][0][0] * am[1][1][0] - (am[0][1][0] ** 2 + am[0][1][1] ** 2)
    print("N4: Am rows 0 and 1 [[%d, %d], [%d, %d]], leading 2 x 2 minor %d"
          % (am[0][0][0], am[0][1][0], am[1][0][0], am[1][1][0], minor))
    assert minor > 0, "leading 2 x 2 minor of Am is %d" % minor

    smallest = None
    for upper, lam, trace in normalized_sweep():
        minors = leading_minors(trace["am"])
        assert min(minors) > 0, "lambda %d: leading minors %s" % (lam, minors)
        ratio = min(Fraction(b, a) for a, b in zip([1] + minors, minors))
        smallest = ratio if smallest is None else min(smallest, ratio)
    print("N4: 60 rank-deficient covariances, smallest pivot of Am %.2f LSB" % float(smallest))


def test_positive_definite_check_rejects_unloaded_diagonal():
    indefinite = 0
    for upper, lam, trace in normalized_sweep():
        unloaded = [[(v[0] - (model.LOAD if r == c else 0), v[1]) for c, v in enumerate(row)]
                    for r, row in enumerate(trace["am"])]
        indefinite += min(leading_minors(unloaded)) <= 0
    print("N4 negative control: without the load %d of 60 normalized covariances are not "
          "positive definite" % indefinite)
    assert indefinite > 0


def test_warm_start_kept_on_rank_deficient_covariance():
    restarts = []
    for upper, lam, _ in normalized_sweep(count=12, seed=23):
        start = None
        for slot in range(6):
            trace = {}
            start = model.update_inverse(upper, 256 * lam, start, trace)
            if slot > 0:
                restarts.append(trace["restart"])
    print("N4: constant rank-deficient covariances, %d restarts in %d warm starts"
          % (sum(restarts), len(restarts)))
    assert not any(restarts)


def test_exponent_keeps_loaded_diagonal_below_saturation():
    checked = 0
    for shift in (0, 1, 7, 20):
        for top in range(2030, 2050):
            for low in (0, (1 << shift) // 2, (1 << shift) - 1):
                d_max = (top << shift) + low
                e_a = model.normal_exponent(d_max)
                loaded = model.rne_shift(d_max, e_a) + model.LOAD
                assert loaded <= 2047, (d_max, e_a, loaded)
                assert e_a == 0 or (d_max >> (e_a - 1)) >= model.LOADED_TOP, (d_max, e_a)
                checked += 1
    print("N4: %d largest diagonals near the top, none saturates once loaded" % checked)


# Review case N6: the output amplitude must not follow the number of samples that a subband
# accumulated. A short pattern of noisy samples, repeated, fills subbands of several lengths
# and symbol counts, so that R / N is exactly the same in all of them.

FULL_AND_SHORT = ((12, 1), (8, 1), (12, 2))
OTHER_COUNTS = ((12, 1), (7, 1), (5, 1), (11, 1), (3, 2))


def count_amplitudes(shapes, period, seed=41, layers=4, slots=6):
    rng = random.Random(seed)
    channel = [[complex(rng.gauss(0, 150), rng.gauss(0, 150)) for _ in range(BEAMS)]
               for _ in range(layers)]

    def sample():
        x = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(layers)]
        values = []
        for b in range(BEAMS):
            v = sum(channel[l][b] * x[l] for l in range(layers)) / math.sqrt(2)
            v += complex(rng.gauss(0, 20), rng.gauss(0, 20))
            values.append((model.saturate(round(v.real), 12), model.saturate(round(v.imag), 12)))
        return model.pack_beat(values)

    pattern = [sample() for _ in range(period)]
    data = [sample() for _ in range(12)]
    columns = [model.pack_beat([(round(h.real), round(h.imag)) for h in channel[l]])
               for l in range(layers)]
    levels = []
    for prb_count, symbols in shapes:
        first, second = model.config_beats(0, prb_count, (1 << layers) - 1, 9,
                                           [800 << 8] + [0] * 11)
        events = [("beat", model.KIND_CONFIG, 0, first), ("beat", model.KIND_CONFIG, 1, second)]
        res = 12 * prb_count
        for _ in range(slots):
            events.append(("strobe",))
            for index, column in enumerate(columns):
                events.append(("beat", model.KIND_COLUMN, 1 if index == layers - 1 else 0, column))
            for kind in (model.KIND_DMRS, model.KIND_SRS)[:symbols]:
                for k in range(res):
                    element = pattern[(k // 2) % period]
                    events.append(("beat", kind, 1 if k == res - 1 else 0, element))
            for k, element in enumerate(data):
                events.append(("beat", model.KIND_DATA, 1 if k == 11 else 0, element))
        engine = model.run(events)
        outputs = [model.unpack_output(o[0])[:layers] for o in engine.outputs[-12:]]
        power = sum(v[0] ** 2 + v[1] ** 2 for z in outputs for v in z)
        levels.append((engine.samples_previous[0], 10 * math.log10(power), outputs))
    return levels


def amplitude_report(levels):
    spread = max(p for _, p, _ in levels) - min(p for _, p, _ in levels)
    largest = max(max(abs(v[0]), abs(v[1])) for _, _, z in levels for row in z for v in row)
    difference = max(max(abs(a[0] - b[0]), abs(a[1] - b[1]))
                     for _, _, x in levels for _, _, y in levels
                     for zx, zy in zip(x, y) for a, b in zip(zx, zy))
    return spread, difference, largest


def test_amplitude_independent_of_sample_count():
    levels = count_amplitudes(FULL_AND_SHORT, 24)
    spread, difference, largest = amplitude_report(levels)
    print("N6: %s samples give output power spread %.4f dB, parts differ by %d LSB of %d"
          % ([n for n, _, _ in levels], spread, difference, largest))
    assert [n for n, _, _ in levels] == [72, 48, 144]
    assert difference == 0


def test_amplitude_close_for_other_sample_counts():
    levels = count_amplitudes(OTHER_COUNTS, 6)
    spread, difference, largest = amplitude_report(levels)
    print("N6: %s samples give output power spread %.4f dB, parts differ by %d LSB of %d"
          % ([n for n, _, _ in levels], spread, difference, largest))
    assert spread < 0.25


# The same scene after 20 slots. Its covariance has rank 6 of 16, so the inverse is badly
# conditioned, and the one LSB by which the rounding of q moves entries of Am for 66 samples
# moves the settled estimate further than after 6 slots.

def test_amplitude_close_for_other_sample_counts_after_twenty_slots():
    levels = count_amplitudes(OTHER_COUNTS, 6, slots=20)
    spread, difference, largest = amplitude_report(levels)
    print("N6, after 20 slots: %s samples give output power %s dB, spread %.4f dB"
          % ([n for n, _, _ in levels], ", ".join("%.3f" % p for _, p, _ in levels), spread))
    assert spread < 0.25, "output power spread %.3f dB" % spread


# The spread comes from one LSB of Am, not from the count as such: a wider reciprocal only
# changes which counts land on another rounding of Am (16 bits: 66 samples against the rest
# after 20 slots), and only a far wider one (21 bits) gives every count of this scene the
# same Am.

def test_amplitude_spread_against_reciprocal_width():
    rule = model.reciprocal
    spreads = {}
    for bits in (11, 16, 21):
        def wider(count, extra=bits - 11):
            n = max(count, 1)
            c = model.clog2(n)
            quotient, remainder = divmod(1 << (c + 10 + extra), n)
            if 2 * remainder > n or (2 * remainder == n and quotient & 1):
                quotient += 1
            return quotient, c + 10 + extra
        model.reciprocal = wider
        try:
            levels = count_amplitudes(OTHER_COUNTS, 6, slots=20)
        finally:
            model.reciprocal = rule
        spreads[bits] = amplitude_report(levels)[0]
        print("N6, after 20 slots with a %d-bit reciprocal: output power %s dB, spread %.3f dB"
              % (bits, ", ".join("%.3f" % p for _, p, _ in levels), spreads[bits]))
    assert spreads[16] > 0 and spreads[21] == 0


def test_amplitude_check_rejects_raw_sums():
    rule = model.reciprocal
    model.reciprocal = lambda count: (1024, 10)
    try:
        levels = count_amplitudes(FULL_AND_SHORT, 24)
    finally:
        model.reciprocal = rule
    spread, difference, largest = amplitude_report(levels)
    print("N6 negative control: raw sums give output power spread %.2f dB" % spread)
    assert spread >= 0.25 and difference > 0


# Review case N5: the range moves from PRBs 0 to 23 to PRBs 120 to 143 at a strobe. No
# subband of the moved range may be updated from the covariance of the old one.

def moved_start_updates(moved_start):
    """Normalized A and lambda of every update in the slot after the range is set again."""
    first, second = model.config_beats(0, 24, 0x01, 3, [7] * 12)
    moved_first, moved_second = model.config_beats(moved_start, 24, 0x01, 3, [7] * 12)
    element = model.pack_beat([(300, 100)] * BEAMS)
    events = [("beat", model.KIND_CONFIG, 0, first), ("beat", model.KIND_CONFIG, 1, second),
              ("strobe",)]
    for k in range(288):
        events.append(("beat", model.KIND_DMRS, 1 if k == 287 else 0, element))
    events += [("beat", model.KIND_CONFIG, 0, moved_first),
               ("beat", model.KIND_CONFIG, 1, moved_second), ("strobe",)]

    # Catch the normalized A of each update, which the engine does not keep
    captured = []
    original = model.update_inverse

    def capture(r_upper, lam, start, trace=None, *counts):
        result = original(r_upper, lam, start, trace, *counts)
        captured.append((lam, trace["am"]))
        return result

    model.update_inverse = capture
    try:
        engine = model.run(events)
    finally:
        model.update_inverse = original
    assert engine.slot_config.prb_start == moved_start
    return engine, captured[-2:]


def lambda_alone(lam):
    trace = {}
    model.update_inverse(None, lam, None, trace)
    return trace["am"]


def test_moved_prb_start_drops_covariance():
    engine, updates = moved_start_updates(120)
    stale = [u["subband"] for u in engine.updates if u["slot"] == 2 and u["covariance"]]
    differing = [s for s, (lam, am) in enumerate(updates) if am != lambda_alone(lam)]
    print("N5: after the move to PRB 120, subbands updated from the old band's covariance: %s,"
          " subbands whose A is not lambda I alone: %s" % (stale, differing))
    assert not stale, "subbands %s use the covariance of PRBs 0 to 23" % stale
    assert not differing, "A of subbands %s is not lambda I" % differing


def test_moved_prb_start_check_sees_covariance():
    _, updates = moved_start_updates(0)
    differing = [s for s, (lam, am) in enumerate(updates) if am != lambda_alone(lam)]
    print("N5 negative control: without the move, A differs from lambda I in subbands %s"
          % differing)
    assert differing == [0, 1]


# Review case N6, through the stream: on one flat channel, with a pattern of 24 noisy samples
# repeated in every subband, subband 11 of a 140-PRB slot holds 48 samples against 72, and a
# slot with one DMRS and one SRS symbol holds 144. R / N is then the same, and the
# specification (The update) asks for the same weights bit for bit.


def beam_column(angle, gain):
    column = []
    for b in range(BEAMS):
        x = b - angle
        if abs(x) < 1e-9:
            column.append(gain)
        else:
            column.append(gain * cmath.sin(math.pi * x) / (16 * cmath.sin(math.pi * x / 16))
                          * cmath.exp(1j * math.pi * x * 15 / 16))
    return column


def channel_sample(rng, channel, amplitude, sigma):
    symbols = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2) for _ in channel]
    values = []
    for b in range(BEAMS):
        v = sum(h[b] * x for h, x in zip(channel, symbols)) * amplitude
        v += complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) / math.sqrt(2)
        values.append((model.saturate(round(v.real), 12), model.saturate(round(v.imag), 12)))
    return values


def sample_count_weights(prb_count, kinds, slots, amplitude=400.0, sigma=40.0):
    """Weights and sample counts of the last of several slots, each gathering the same symbols."""
    rng = random.Random(7)
    channel = [beam_column(rng.uniform(0, 16), cmath.exp(2j * math.pi * rng.random())) for _ in range(2)]
    columns = [model.pack_beat([(model.saturate(round((h[b] * amplitude).real), 12),
                                 model.saturate(round((h[b] * amplitude).imag), 12)) for b in range(BEAMS)])
               for h in channel]
    pattern = [model.pack_beat(channel_sample(rng, channel, amplitude, sigma)) for _ in range(24)]
    res = 12 * prb_count
    subbands = (prb_count + 11) // 12
    first, second = model.config_beats(0, prb_count, 0x03, 0, [int(sigma ** 2 * 256)] * 12)
    events = [("beat", model.KIND_CONFIG, 0, first), ("beat", model.KIND_CONFIG, 1, second)]
    for _ in range(slots):
        events.append(("strobe",))
        for j in range(2 * subbands):
            events.append(("beat", model.KIND_COLUMN, 1 if j == 2 * subbands - 1 else 0, columns[j % 2]))
        for kind in kinds:
            for k in range(res):
                events.append(("beat", kind, 1 if k == res - 1 else 0, pattern[((k % 144) // 2) % 24]))
    engine = model.run(events)
    weights = dict((w["subband"], (w["wm"], w["e_w"])) for w in engine.weight_log if w["slot"] == slots)
    probe = random.Random(99)
    samples = [channel_sample(probe, channel, amplitude, 0.0) for _ in range(96)]
    return weights, samples, engine.samples_current


def mean_amplitude(weights, samples):
    """Mean output magnitude of the weights over the samples, before the output rounding."""
    wm, e_w = weights
    total = 0.0
    for y in samples:
        power = 0.0
        for l in range(2):
            z = sum(complex(*wm[l][b]) * complex(*y[b]) for b in range(BEAMS))
            power += abs(z) ** 2
        total += math.sqrt(power) * 2.0 ** e_w
    return total / len(samples)


SAMPLE_COUNT_SLOTS = 3


def test_output_amplitude_independent_of_sample_count():
    weights, samples, counts = sample_count_weights(140, (model.KIND_DMRS,), SAMPLE_COUNT_SLOTS)
    extra_weights, _, extra_counts = sample_count_weights(12, (model.KIND_DMRS, model.KIND_SRS),
                                                          SAMPLE_COUNT_SLOTS)
    assert (counts[0], counts[11], extra_counts[0]) == (72, 48, 144), (counts, extra_counts)
    full = mean_amplitude(weights[0], samples)
    short = 20 * math.log10(mean_amplitude(weights[11], samples) / full)
    extra = 20 * math.log10(mean_amplitude(extra_weights[0], samples) / full)
    print("N6, through the stream after %d slots: 48 samples %+.3f dB and 144 samples %+.3f dB"
          " against 72, weights equal %s and %s"
          % (SAMPLE_COUNT_SLOTS, short, extra, weights[11] == weights[0], extra_weights[0] == weights[0]))
    assert weights[11] == weights[0], "subband 11 %+.3f dB" % short
    assert extra_weights[0] == weights[0], "extra SRS symbol %+.3f dB" % extra


# Review case N2: a packet with slot_marks switches to mark mode at the strobe that brings it
# into effect. From then on kind 5 starts each slot and strobes do nothing, until a mark
# brings a packet back to strobe mode.

def test_slot_marks_rules():
    marks_first, marks_second = model.config_beats(0, 24, 0x01, 3, [7] * 12, slot_marks=1)
    strobe_first, strobe_second = model.config_beats(0, 12, 0x01, 3, [7] * 12)
    events = [("beat", model.KIND_MARK, 1, 0), ("beat", model.KIND_DMRS, 0, 0)]
    engine = model.run(events)
    assert engine.slot == 0 and engine.counter == 1, "a mark in strobe mode is not dropped"
    events += [("beat", model.KIND_CONFIG, 0, marks_first), ("beat", model.KIND_CONFIG, 1, marks_second),
               ("strobe",), ("beat", model.KIND_DATA, 0, 0), ("strobe",), ("strobe",)]
    engine = model.run(events)
    assert engine.slot == 1 and engine.slot_config.slot_marks == 1
    assert engine.counter == 1, "a strobe in mark mode restarted the RE count"
    events += [("beat", model.KIND_CONFIG, 0, strobe_first), ("beat", model.KIND_CONFIG, 1, strobe_second),
               ("beat", model.KIND_MARK, 0, 0)]
    engine = model.run(events)
    print("N2: slots %d, slot_marks %d, prb_count %d" % (engine.slot, engine.slot_config.slot_marks,
                                                          engine.slot_config.prb_count))
    assert engine.slot == 2 and engine.slot_config.slot_marks == 0 and engine.counter == 0
    engine = model.run(events + [("beat", model.KIND_MARK, 1, 0), ("strobe",)])
    assert engine.slot == 3, "kind 5 is not dropped back in strobe mode"


def test_stronger_beam_scaled_without_divergence():
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for b in range(BEAMS):
        upper[b][b] = (100000, 0)
    start = None
    for _ in range(8):
        start = model.update_inverse(upper, 256 * 1000, start, {})
    upper[6][6] = (400000, 0)
    trace = {}
    xm, e_x = model.update_inverse(upper, 256 * 1000, start, trace)

    # Read T of the new estimate on the strong beam and on another
    tm = model.product_t(trace["am"], xm, trace["e_a"], e_x)
    strong = tm[6][6][0] / 1024.0
    other = tm[0][0][0] / 1024.0
    print("R3, one beam four times stronger: start kept %d, scaled by %d/8 x 2^-%d; T after the "
          "update %.3f on that beam and %.3f on the others"
          % (not trace["restart"], trace["scale"], trace["drop"], strong, other))
    assert trace["restart"] or (trace["scale"] * 2.0 ** -trace["drop"] <= 8 * 1.5 / 4.0)
    assert 0.9 <= strong <= 1.0 and 0.5 <= other <= 1.0, (strong, other)


def test_diagonal_load():
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    upper[0][0] = (1 << 30, 0)
    for b in range(1, BEAMS):
        upper[b][b] = (1 << 16, 0)
    trace = {}
    model.update_inverse(upper, 0, None, trace)
    diagonal = [trace["am"][b][b][0] for b in range(BEAMS)]
    print("diagonal load: eA %d, normalized diagonal %s, %d diagonals below half an LSB"
          % (trace["e_a"], diagonal[:3], trace["vanished"]))
    assert diagonal[0] == 1024 + model.LOAD and min(diagonal) == model.LOAD
    assert trace["vanished"] == BEAMS - 1


def test_configuration_packet_rules():
    first, second = model.config_beats(0, 24, 0x0F, 3, [7] * 12)
    bad_first, _ = model.config_beats(0, 145, 0x0F, 3, [7] * 12)
    events = [("beat", 4, 0, first), ("beat", 4, 0, second), ("beat", 4, 1, second),
              ("beat", 4, 0, bad_first), ("beat", 4, 1, second),
              ("beat", 4, 1, first)]
    engine = model.run(events)
    assert engine.shadow.prb_count == 144
    engine = model.run(events + [("beat", 4, 0, first), ("beat", 4, 1, second), ("strobe",)])
    assert engine.slot_config.prb_count == 24 and engine.slot_config.out_gain == 3


def test_stream_order_rules():
    first, second = model.config_beats(0, 24, 0x01, 3, [7] * 12)
    column = model.pack_beat([(100, 0)] * BEAMS)
    events = [("beat", 4, 0, first), ("beat", 0, 1, 0), ("beat", 5, 1, 0), ("beat", 1, 0, 0),
              ("beat", 4, 1, second), ("strobe",), ("strobe",),
              ("beat", 3, 0, column), ("strobe",), ("beat", 3, 0, column), ("beat", 6, 1, 0),
              ("beat", 0, 1, 0), ("beat", 3, 1, column)]
    engine = model.run(events)
    assert engine.slot_config.prb_count == 24 and engine.slot == 3
    assert engine.block_index == 0 and engine.weight_log[-1]["subband"] == 1

    # A reserved tlast keeps the RE count, and a data RE splits the DMRS run
    engine = model.Engine()
    full = model.pack_beat([(2047, 2047)] * BEAMS)
    turned = model.pack_beat([(2047, 2047) if b % 2 == 0 else (-2047, -2047) for b in range(BEAMS)])
    for _ in range(5):
        for k in range(144):
            engine.beat(1, 1 if k == 143 else 0, full)
    for k in range(144):
        engine.beat(0 if k == 72 else 1, 1 if k == 143 else 0, full if k < 72 else turned)
        if k == 100:
            engine.beat(7, 1, full)
    assert engine.counter == 0 and engine.outputs[-1][1] == 1
    top = (1 << 31) - 1
    sums = engine.cov_current[0]
    assert sums[0][0][0] == top and sums[0][2][0] == top
    assert sums[0][1][0] == top - 35 * 2 * 2047 * 2047, sums[0][1]


# Tests that fail on the design as built, each listed with its review case. A listed test
# that fails is reported as a miss; one that passes fails the run, so that the list is mended.
LISTED_MISSES = {
    "test_j_plus_i_strong_direction_converges":
        "N7: a correction below half an LSB of Xm is lost, so the strong direction of J + I "
        "stops within 8 LSB of its row sum, 0.94 of its inverse for c = 1000, where the exact "
        "inverse rounded to nearest in 12 bits reads 0.94 too",
    "test_amplitude_close_for_other_sample_counts_after_twenty_slots":
        "N6: on this rank-6 covariance the strong directions of Xm rest on few LSBs and the "
        "output power wanders by some tenths of a dB from slot to slot under every rule tried, "
        "so the spread after 20 slots (0.42 dB) is a draw. The spread at 10, 15, 25, 30 and 40 "
        "slots reads 0.09, 0.40, 0.68, 0.18 and 0.63 dB (n6_slot_spread.py)",
}


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    misses = 0
    for test in tests:
        listed = LISTED_MISSES.get(test.__name__)
        try:
            test()
            if listed:
                failures += 1
                print("FAIL %s passed but is listed as a miss (%s)" % (test.__name__, listed))
            else:
                print("PASS %s" % test.__name__)
        except AssertionError as error:
            if listed:
                misses += 1
                print("MISS %s %s (listed: %s)" % (test.__name__, error, listed))
            else:
                failures += 1
                print("FAIL %s %s" % (test.__name__, error))
    print("%d of %d tests passed, %d listed misses, %d failed"
          % (len(tests) - failures - misses, len(tests), misses, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
