#!/usr/bin/env python3
"""Decision errors and loop behaviour of the model on the slip_slow stimulus.

Run from the project's root: python3 tests/units/equalizer/check_timing_error.py
"""

import copy
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import fmtrx_model  # noqa: E402
import gen_cases  # noqa: E402
from fmtrx_model import ADDR_LOOP_KI, ADDR_LOOP_KP  # noqa: E402

SEEDS = (5, 1, 2, 3)
LAST = 1000

results = []


def check(name, passed, detail):
    results.append(passed)
    print("%-4s %-30s %s" % ("PASS" if passed else "FAIL", name, detail))


def scatter(result):
    """Rms distance of the late sample from a straight line over the last rounds."""
    base = 0
    points = []
    for r in result.rounds:
        base += r.step
        if r.step and r.number >= len(result.rounds) - LAST:
            points.append(base + 1 + r.mu / 1024.0)
    index = np.arange(len(points))
    fit = np.polyfit(index, points, 1)
    return float(np.std(np.array(points) - np.polyval(fit, index)))


def run(case, proto, gains):
    levels, adc, result = gen_cases.build(case, proto, gains)
    errors = gen_cases.decision_errors(result, levels, len(result.rounds) - LAST)
    steps = [r.step for r in result.rounds]
    return errors, result, steps


proto = channel.prototype()
gains = channel.calibrate(proto)
slow = next(c for c in gen_cases.CASES if c.name == "slip_slow")

# DECISIONS PER SEED
for seed in SEEDS:
    case = copy.copy(slow)
    case.seed = seed
    errors, result, steps = run(case, proto, gains)
    low = [errors[s][0] for s in sorted(case.active) if s <= 6]
    high = [errors[s][0] for s in sorted(case.active) if s > 6]
    print("     seed %d: scatter %.4f T/2, wrong in the last %d rounds s <= 6 %s, s > 6 %s"
          % (seed, scatter(result), LAST, low, high))
    if seed == SEEDS[0]:
        check("slip_slow: decisions s <= 6", not any(low), "seed %d %s" % (seed, low))

# DOUBLE GAINS
case = copy.copy(slow)
case.regs = dict(slow.regs)
case.regs[ADDR_LOOP_KP] *= 2
case.regs[ADDR_LOOP_KI] *= 2
errors, result, steps = run(case, proto, gains)
slips = steps.count(3) - steps.count(1)
check("slip_slow, gains doubled: lock", result.slip_drops == 0 and slips >= 3,
      "%d drops, %d net slips (%d steps of 3, %d of 1)"
      % (result.slip_drops, slips, steps.count(3), steps.count(1)))

print("%d passed, %d failed" % (sum(results), len(results) - sum(results)))
sys.exit(0 if all(results) else 1)
