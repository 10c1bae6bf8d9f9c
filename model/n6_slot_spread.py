#!/usr/bin/env python3
"""Output-power spread of the sample-count scene of review case N6 after several slot counts.

The scene is the one of test_amplitude_close_for_other_sample_counts (a covariance of rank 6
of 16, five sample counts). The script prints the output power of each count and the spread
after 10, 15, 20, 25, 30 and 40 slots, with the model's scale rule of step b or, with
--row-sum 1536 or --row-sum 2048, with a rule on the largest row sum L of Tm in its place
(sigma (L + 16) <= 1536, or sigma L <= 2048). It judges nothing and exits 0 once every slot
count has run."""

import multiprocessing
import sys

import mmse_model as model
import test_model

SLOTS = (10, 15, 20, 25, 30, 40)

# Scale rule on the row sums of Tm instead of the trace bound: --row-sum 1536 or 2048
ROW_SUM = int(sys.argv[sys.argv.index("--row-sum") + 1]) if "--row-sum" in sys.argv else 0


def spread(slots):
    if ROW_SUM:
        model.warm_start_scale = test_model.row_sum_scale(ROW_SUM, 16 if ROW_SUM == 1536 else 0)
    levels = test_model.count_amplitudes(test_model.OTHER_COUNTS, 6, slots=slots)
    powers = [p for _, p, _ in levels]
    return slots, powers, max(powers) - min(powers)


def main():
    label = ("row-sum rule, sigma (L + %d) <= %d" % (16 if ROW_SUM == 1536 else 0, ROW_SUM)
             if ROW_SUM else "trace bound")
    print("n6_slot_spread: %s, slot counts %s" % (label, ", ".join(str(s) for s in SLOTS)))
    with multiprocessing.Pool(len(SLOTS)) as pool:
        for slots, powers, width in pool.imap(spread, SLOTS):
            print("n6_slot_spread: %2d slots, output power %s dB, spread %.3f dB"
                  % (slots, ", ".join("%.3f" % p for p in powers), width))
    return 0


if __name__ == "__main__":
    sys.exit(main())
