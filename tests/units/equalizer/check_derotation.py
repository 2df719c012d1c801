#!/usr/bin/env python3
"""Check the derotation sign of model/equalizer.py against a far end 600 ppm slow.

The far end modulates QAM symbols on its own subchannel carriers, and the
subchannel samples are formed by demodulating with exp(-j 2 pi f t) at our
carrier and sampling at our T/2 grid. The base point and mu follow the true
symbol positions, with idle rounds and slips as the top inserts them. With
the taps held at their cleared value, the phase of every delivered symbol
against the transmitted one must stay constant.
"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import equalizer  # noqa: E402

PPM = 600e-6
ROUNDS = 2500
TAPS = 12
SPAN = 12                  # pulse half-length in far-end symbols
ROLL_OFF = 0.5


def pulse(t):
    """Raised cosine in units of one symbol."""
    if abs(t) < 1e-9:
        return 1.0
    if abs(abs(2 * ROLL_OFF * t) - 1) < 1e-9:
        return math.pi / 4 * math.sin(math.pi * t) / (math.pi * t)
    return (math.sin(math.pi * t) / (math.pi * t)
            * math.cos(math.pi * ROLL_OFF * t) / (1 - (2 * ROLL_OFF * t) ** 2))


def run(sign):
    equalizer.ROTATION_SIGN = sign
    rng = random.Random(7)
    symbol_count = ROUNDS + SPAN * 2 + 4
    symbols = [[complex((2 * rng.randrange(-8, 8) + 1), (2 * rng.randrange(-8, 8) + 1))
                for _ in range(symbol_count)] for _ in range(16)]
    stretch = 1 + PPM                     # far-end symbol length in our symbols
    offset = 3.3                          # position of symbol 0 in our T/2 samples

    def sample(s, k):
        """Our T/2 sample k of subchannel s."""
        centre = (k - offset) / (2 * stretch)
        first = max(0, int(centre) - SPAN)
        value = 0j
        for n in range(first, min(symbol_count, int(centre) + SPAN)):
            value += symbols[s][n] * pulse(centre - n)
        rotation = -(2 * s + 1) / 4 * PPM / stretch * k
        value *= cmath.exp(2j * math.pi * rotation)
        value *= equalizer.LEVEL_16
        return (int(round(value.real)), int(round(value.imag)))

    model = equalizer.Equalizer(TAPS)
    base = 0
    written = 0
    symbol_index = 0
    phases = {s: [] for s in range(16)}
    processed = []
    counts = {0: 0, 3: 0}
    for _ in range(ROUNDS):
        samples = [[sample(s, written + m) for m in range(2)] for s in range(16)]
        written += 2
        position = offset + 2 * stretch * symbol_index - 1      # early sample of this symbol
        new_base = math.floor(position)
        mu = int((position - new_base) * 1024)
        step = new_base - base
        if written - new_base < 4 or step < 0:
            step = 0
        elif step > 4:
            raise RuntimeError("timing ran away")
        if step:
            base = new_base
            processed.append(symbol_index)
            symbol_index += 1
        if step in counts:
            counts[step] += 1
        out, _ = model.round(samples, step, mu if step else 0, adapt=0)
        delay = equalizer.centre_tap(TAPS) // 2
        for index, i, q in out:
            if len(processed) <= delay + 1:
                continue
            sent = symbols[index][processed[-1 - delay]]
            got = complex(i, q)
            if abs(got) > 0:
                phases[index].append(cmath.phase(got / sent))
    drift = 0.0
    for s in range(16):
        values = phases[s]
        means = [cmath.phase(sum(cmath.exp(1j * v) for v in values[w:w + 100]))
                 for w in range(50, len(values) - 100, 100)]
        for mean in means:
            difference = abs(math.degrees(cmath.phase(cmath.exp(1j * (mean - means[0])))))
            drift = max(drift, difference)
    return drift, len(phases[0]), counts


def main():
    drift, count, steps = run(1)
    wrong, _, _ = run(-1)
    equalizer.ROTATION_SIGN = 1
    print("largest rotation over %d symbols per subchannel, %d idle rounds and %d steps of 3: "
          "%.2f degrees with the chosen sign, %.2f with the other"
          % (count, steps[0], steps[3], drift, wrong))
    ok = drift < 2.0 and wrong > 10.0
    print("%s derotation sign" % ("PASS" if ok else "FAIL"))
    print("%d passed, %d failed" % (1 if ok else 0, 0 if ok else 1))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
