#!/usr/bin/env python3
"""Experiment for review case N7, not the design: step f of the update with each diagonal
rounded after the rounding errors of its row's other parts are added to it.

The engine rounds every part of X U to nearest on its own (specification, The update). Every
entry of a row of J + I rounds alike, so the strong direction (all ones) errs by up to 8 LSB
of its row sum. Here the real parts' rounding errors of row r (the triangle's parts in row r
and column r, since X is Hermitian) are added to the exact diagonal before it is rounded, so
each row sum of the estimate errs by half an LSB at most. Every rounding is still to nearest.

The script compares both rules on J + I over 20 sizes, on the model tests that judge the
weights, the warm start and the exponent, and on the weights of 36 random covariances (three
strong directions and noise, 10 slots each) against the exact inverse of their Am. It exits 0
when the row rule holds J + I within 5% (strong) and 1% (weak), where the engine's rule misses
5% somewhere, and passes the model tests, and 1 otherwise. With the engine's rule put in the
place of the row rule, it exits 1, as it must. The weights of the random covariances are
reported for both rules, not judged: with the warm-start limit of 2 the row rule erred by up
to 0.988 against the engine's 0.080, with the limit of 1.5 by 0.278 against 0.298, and
with the trace bound and the further scaling of a saturated U by 0.657 against 0.0041."""

import sys

import mmse_model as model
import test_model

BEAMS = model.BEAMS


def round_rows(sums, shift):
    upper = model.round_triangle(sums, shift)
    for r in range(BEAMS):
        error = 0
        for c in range(BEAMS):
            if c != r:
                i, j = min(r, c), max(r, c)
                error += sums[(i, j)][0] - (upper[i][j][0] << shift)
        upper[r][r] = model.crs((sums[(r, r)][0] + error, sums[(r, r)][1]), shift, 12)
    return upper


SIZES = list(test_model.J_PLUS_I_CASES) + [int(10 ** (2.5 + 0.25 * k)) for k in range(17)]
TESTS = ("test_weights_match_float_inverse", "test_warm_start_kept_at_realistic_snr",
         "test_warm_start_kept_on_rank_deficient_covariance", "test_iteration_fills_twelve_bits",
         "test_restart_on_new_interferer")


def weight_errors(rounding, seeds=12):
    """For each random covariance, the largest relative error of the weights of 4 random
    layers against the exact inverse of its Am."""
    errors = []
    for rng, _, upper, lam in test_model.constant_covariances(seeds):
        columns = {l: [(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(BEAMS)]
                   for l in range(4)}
        trace = {}
        start = None
        for _ in range(10):
            start = model.update_inverse(upper, 256 * lam, start, trace, rounding=rounding)
        am = [[complex(v[0], v[1]) for v in row] for row in trace["am"]]
        inverse = test_model.float_inverse(am)
        reference = test_model.reference_weights(columns, inverse, list(columns),
                                                 2.0 ** -trace["e_a"])
        xm, e_x = start
        wm, e_w, _ = model.compute_weights(columns, xm, e_x, list(columns))
        errors.append(test_model.weights_error(wm, e_w, reference, list(columns))[0])
    return errors


def judge(name, rounding):
    engine_rule = model.update_inverse

    def update(*args, **kwargs):
        kwargs.setdefault("rounding", rounding)
        return engine_rule(*args, **kwargs)

    model.update_inverse = update
    try:
        strong_worst = weak_worst = 0.0
        for c in SIZES:
            weak, strong, restarts = test_model.j_plus_i_directions(c, c // 100)
            strong_worst = max(strong_worst, abs(strong - 1.0))
            weak_worst = max(weak_worst, abs(weak - 1.0))
            print("%s: A = %d (J + I), T on the strong direction %.3f, on a weak one %.3f"
                  % (name, c, strong, weak))
        failed = []
        for test in TESTS:
            try:
                getattr(test_model, test)()
            except AssertionError as error:
                failed.append("%s (%s)" % (test, error))
    finally:
        model.update_inverse = engine_rule
    errors = weight_errors(rounding)
    print("%s: over %d sizes the strong direction errs by %.3f at most, a weak one by %.3f; "
          "model tests failed: %s" % (name, len(SIZES), strong_worst, weak_worst,
                                      ", ".join(failed) or "none of %d" % len(TESTS)))
    print("%s: weights of %d random covariances against the exact inverse of Am: error %.4f on "
          "average, %.4f at most" % (name, len(errors), sum(errors) / len(errors), max(errors)))
    return strong_worst, weak_worst, failed, max(errors)


def main():
    engine = judge("nearest, each part", model.round_triangle)
    rows = judge("nearest, diagonal after its row", round_rows)
    status = 0
    if engine[0] < 0.05:
        print("n7_row_rounding: FAIL, the engine's rule meets 5% at every size, so the comparison tells nothing")
        status = 1
    if rows[0] >= 0.05 or rows[1] >= 0.01 or rows[2]:
        print("n7_row_rounding: FAIL, the row rule misses 5% (strong), 1% (weak) or a model test")
        status = 1
    if status == 0:
        print("n7_row_rounding: PASS, the row rule holds 5%% on J + I (%.3f) where the engine's rule "
              "misses (%.3f); its weights err by up to %.3f against the engine's %.4f"
              % (rows[0], engine[0], rows[3], engine[3]))
    return status


if __name__ == "__main__":
    sys.exit(main())
