#!/usr/bin/env python3
"""Experiment for review case N7, not the design: step f of the update with each diagonal
rounded after the rounding errors of its row's other parts are added to it.

The engine rounds every part of X U to nearest on its own (specification, The update). Every
entry of a row of J + I rounds alike, so the strong direction (all ones) errs by up to 8 LSB
of its row sum. Here the real parts' rounding errors of row r (the triangle's parts in row r
and column r, since X is Hermitian) are added to the exact diagonal before it is rounded, so
each row sum of the estimate errs by half an LSB at most. Every rounding is still to nearest.

The script compares both rules on J + I over 20 sizes and on the model tests that judge the
weights, the warm start and the exponent, and exits 1 if the experiment's rule misses 5% on
the strong direction or 1% on the weak ones, or if the engine's rule does not miss 5%
somewhere (which would mean that the comparison tells nothing). With the engine's rule put
in the place of the row rule, it fails, as it must."""

import sys

import mmse_model as model
import test_model

BEAMS = model.BEAMS


def round_rows(sums, shift):
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for (r, c) in model.TRIANGLE:
        if r != c:
            upper[r][c] = model.crs(sums[(r, c)], shift, 12)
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
    print("%s: over %d sizes the strong direction errs by %.3f at most, a weak one by %.3f; "
          "model tests failed: %s" % (name, len(SIZES), strong_worst, weak_worst,
                                      ", ".join(failed) or "none of %d" % len(TESTS)))
    return strong_worst, weak_worst, failed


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
        print("n7_row_rounding: PASS, the row rule holds 5%% (%.3f) where the engine's misses (%.3f)"
              % (rows[0], engine[0]))
    return status


if __name__ == "__main__":
    sys.exit(main())
