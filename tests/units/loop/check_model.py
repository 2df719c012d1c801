"""Checks of the receive-path model on the generated cases' stimuli.

Run from the project's root: python3 tests/units/loop/check_model.py
Prints one line per check and the closing count, and exits 1 on a failure.
"""

import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import fmtrx_model  # noqa: E402
import gen_cases  # noqa: E402
from filter_bank import filter_bank  # noqa: E402

results = []


def check(name, passed, detail):
    results.append(passed)
    print("%-4s %-34s %s" % ("PASS" if passed else "FAIL", name, detail))


def case(name):
    return next(c for c in gen_cases.CASES if c.name == name)


proto = channel.prototype()
gains = channel.calibrate(proto)

# CENTRE TONES
# The filter bank alone gives a constant output for a tone at the centre of
# each subchannel, and the receiver a constant soft symbol once the
# equalizer's delay line has filled.
tones = case("tones")
levels, adc, result = gen_cases.build(tones, proto, gains)
frames = filter_bank(adc, proto)
spread = max(max(abs(frames[m][s][0] - frames[40][s][0]) + abs(frames[m][s][1] - frames[40][s][1])
                 for m in range(40, len(frames)))
             for s in range(16))
check("tones: filter bank constant", spread <= 8, "largest change %d LSB after frame 40" % spread)

worst = 0
wrong = 0
for s in range(16):
    values = [(i, q) for r in result.rounds[40:] for index, i, q in r.symbols if index == s]
    worst = max(worst, max(abs(i - values[0][0]) + abs(q - values[0][1]) for i, q in values))
    li, lq = levels[s][0]
    wrong += sum(1 for i, q in values if (gen_cases.decision(i), gen_cases.decision(q)) != (li, lq))
check("tones: soft symbols constant", worst <= 8, "largest change %d LSB after round 40" % worst)
check("tones: decisions", wrong == 0, "%d wrong after round 40" % wrong)

# SLOW FAR END
slow = case("slip_slow")
levels, adc, result = gen_cases.build(slow, proto, gains)
steps = [r.step for r in result.rounds]
slips = steps.count(3) - steps.count(1)
rate = fmtrx_model.symbols_per_64_cycles(result)
check("slip_slow: slips", slips >= 3, "%d net slips (%d steps of 3, %d of 1)"
      % (slips, steps.count(3), steps.count(1)))
check("slip_slow: idle rounds", result.idle_rounds >= 1, "%d idle rounds" % result.idle_rounds)
check("slip_slow: rate", rate >= 15.99, "%.4f symbols per 64 cycles" % rate)
errors = gen_cases.decision_errors(result, levels, 2 * slow.rounds // 3)
low = {s: errors[s] for s in sorted(slow.active) if s <= 6}
high = {s: errors[s] for s in sorted(slow.active) if s > 6}
check("slip_slow: decisions s <= 6", all(w == 0 for w, n in low.values()),
      "wrong/total in the last third %s" % low)
print("     slip_slow: decisions s > 6, not required: %s" % high)

# FAST FAR END
fast = case("slip_fast")
levels, adc, result = gen_cases.build(fast, proto, gains)
steps = [r.step for r in result.rounds]
check("slip_fast: drops", result.slip_drops >= 1 and steps.count(4) == result.slip_drops,
      "%d rounds with step 4" % result.slip_drops)
check("slip_fast: no idle rounds", result.idle_rounds == 0, "%d idle rounds" % result.idle_rounds)
check("slip_fast: 16 symbols a round", all(len(r.symbols) in (0, 16) for r in result.rounds),
      "every processed round delivers 16 symbols")

print("%d passed, %d failed" % (sum(results), len(results) - sum(results)))
sys.exit(0 if all(results) else 1)
