#!/usr/bin/env python3
"""Output-power spread of the sample-count scene of review case N6 after several slot counts.

The scene is the one of test_amplitude_close_for_other_sample_counts (a covariance of rank 6
of 16, five sample counts). The script prints the output power of each count and the spread
after 10, 15, 20, 25, 30 and 40 slots, with the warm-start limit of the model and, with
--former-limit, with the limit of 2 (sigma L <= 2048) that step b had before. It judges
nothing and exits 0 once every slot count has run."""

import multiprocessing
import sys

import mmse_model as model
import test_model

SLOTS = (10, 15, 20, 25, 30, 40)


def spread(slots):
    if "--former-limit" in sys.argv:
        model.SCALE_TARGET, model.ROW_ROUNDING = 2048, 0
    levels = test_model.count_amplitudes(test_model.OTHER_COUNTS, 6, slots=slots)
    powers = [p for _, p, _ in levels]
    return slots, powers, max(powers) - min(powers)


def main():
    label = "former limit of 2" if "--former-limit" in sys.argv else "limit of 1.5"
    print("n6_slot_spread: %s, slot counts %s" % (label, ", ".join(str(s) for s in SLOTS)))
    with multiprocessing.Pool(len(SLOTS)) as pool:
        for slots, powers, width in pool.imap(spread, SLOTS):
            print("n6_slot_spread: %2d slots, output power %s dB, spread %.3f dB"
                  % (slots, ", ".join("%.3f" % p for p in powers), width))
    return 0


if __name__ == "__main__":
    sys.exit(main())
