#!/usr/bin/env python3
"""Exhaustive check of the sigmoid model against 256 / (1 + e^-x) for every INT8 logit."""

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from dcn_sigmoid import sigmoid_q08  # noqa: E402

LIMIT = 1.0


def main():
    worst = 0.0
    worst_logit = None
    worst_unsaturated = 0.0
    differ = 0
    failures = []
    for logit in range(-128, 128):
        exact = 256.0 / (1.0 + math.exp(-logit / 16.0))
        rounded = min(int(math.floor(exact + 0.5)), 255)
        mask = sigmoid_q08(logit)
        error = abs(mask - exact)
        if mask != rounded:
            differ += 1
        if exact < 255.5:
            worst_unsaturated = max(worst_unsaturated, error)
        if error > worst:
            worst = error
            worst_logit = logit
        if error > LIMIT:
            failures.append((logit, mask, exact))

    for logit, mask, exact in failures:
        print("logit %4d: mask %3d, 256*sigmoid %.4f" % (logit, mask, exact))
    print("inputs 256, largest error %.4f LSB at logit %d, %.4f LSB below saturation"
          % (worst, worst_logit, worst_unsaturated))
    print("results unlike the rounded function: %d" % differ)
    if failures:
        print("FAIL: %d inputs beyond %.1f LSB" % (len(failures), LIMIT))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
