"""Prototype response and neighbour interference of the test far end.

Run from the project's root: python3 model/neighbour_interference.py
"""

import sys

import numpy as np

import channel
from filter_bank import filter_bank

SYMBOLS = 1200
FIRST = 40                  # symbols skipped at each end
SPACING = 2.0 / 64          # subchannel spacing in cycles per sample
FEED_FORWARD = 12
FEEDBACK = 2
DELAYS = range(8, 13)


def decibels(ratio):
    return 10.0 * np.log10(ratio)


def response(proto, frequency):
    n = np.arange(len(proto))
    return abs(np.sum(np.array(proto) * np.exp(-2j * np.pi * frequency * n)))


def edge(proto, level):
    """Offset from the subchannel centre, in spacings, where |H| first falls to ``level`` dB."""
    peak = response(proto, 0.0)
    for step in range(1, 4000):
        offset = step / 2000.0
        if decibels((response(proto, offset * SPACING) / peak) ** 2) <= level:
            return offset
    return float("nan")


def outputs(proto, gains, active, seed):
    """Filter-bank output in level units, frame by subchannel, and the sent levels."""
    rng = np.random.default_rng(seed)
    levels = channel.random_levels(rng, SYMBOLS, active, 15)
    amplitudes = channel.levels_to_amplitudes(levels, gains)
    adc = channel.adc_samples(amplitudes, channel.PERIOD * SYMBOLS)
    frames = filter_bank(adc, proto)
    samples = np.array([[complex(*value) for value in frame] for frame in frames])
    sent = np.array([[complex(*pair) for pair in levels[s]] for s in range(16)]).T
    return samples / channel.LEVEL_16, sent


def centres(samples, s):
    """Subchannel s at the symbol centres, symbol k in frame 2k + 15."""
    frames = 2 * np.arange(FIRST, SYMBOLS - FIRST) + channel.TAPS // 16 - 1
    return samples[frames, s]


def bound(samples, sent, s):
    """Signal to error of the best T/2 feed-forward and feedback taps, with right decisions."""
    best = -np.inf
    for phase in (0, 1):
        for delay in DELAYS:
            rows = []
            targets = []
            for n in range(FIRST, SYMBOLS - FIRST):
                newest = 2 * n + phase
                window = samples[newest - FEED_FORWARD + 1:newest + 1, s][::-1]
                k = n - delay
                past = [sent[k - 1 - m, s] for m in range(FEEDBACK)]
                rows.append(np.concatenate([window, past]))
                targets.append(sent[k, s])
            matrix = np.array(rows)
            target = np.array(targets)
            taps = np.linalg.lstsq(matrix, target, rcond=None)[0]
            error = target - matrix @ taps
            best = max(best, decibels(np.mean(abs(target) ** 2) / np.mean(abs(error) ** 2)))
    return best


def main():
    proto = channel.prototype()
    gains = channel.calibrate(proto)
    peak = response(proto, 0.0)

    # PROTOTYPE
    print("prototype |H| against the centre:")
    for name, offset in (("band edge, half a spacing", 0.5), ("neighbour centre", 1.0),
                         ("two spacings", 2.0)):
        print("  %-26s %6.1f dB" % (name, decibels((response(proto, offset * SPACING) / peak) ** 2)))
    print("  -3, -20 and -40 dB at %.2f, %.2f and %.2f spacings from the centre"
          % (edge(proto, -3), edge(proto, -20), edge(proto, -40)))

    # INTERFERENCE, ONE SUBCHANNEL SENDING
    # Subchannel t sends alone, and every subchannel is read at its symbol centres with the reset taps.
    power = {}
    isi = []
    for t in range(16):
        samples, sent = outputs(proto, gains, {t}, seed=100 + t)
        wanted = np.mean(abs(sent[FIRST:SYMBOLS - FIRST, t]) ** 2)
        for s in range(16):
            value = centres(samples, s)
            if s == t:
                isi.append(np.mean(abs(value - sent[FIRST:SYMBOLS - FIRST, t]) ** 2) / wanted)
            else:
                power[(t, s)] = np.mean(abs(value) ** 2) / wanted
    print("own symbols, reset taps: %.1f to %.1f dB" % (decibels(min(isi)), decibels(max(isi))))
    print("power in s from one sending subchannel t, against the wanted power of s:")
    print("     s   t = s-1   t = s+1   both   |t-s| >= 2")
    for s in range(16):
        below = power.get((s - 1, s), 0.0)
        above = power.get((s + 1, s), 0.0)
        far = sum(power[(t, s)] for t in range(16) if abs(t - s) >= 2)
        cells = ["%7.1f" % decibels(value) if value else "      -" for value in (below, above)]
        print("    %2d   %s   %s  %6.1f   %6.1f" % (s, cells[0], cells[1],
                                                   decibels(below + above), decibels(far)))

    # BEST EQUALIZER
    print("best %d T/2 feed-forward and %d feedback taps, signal to error in dB:"
          % (FEED_FORWARD, FEEDBACK))
    for name, active in (("all sending", set(range(16))), ("even sending", set(range(0, 16, 2))),
                         ("odd sending", set(range(1, 16, 2)))):
        samples, sent = outputs(proto, gains, active, seed=1)
        figures = ["%d:%.1f" % (s, bound(samples, sent, s)) for s in sorted(active)]
        print("  %-13s %s" % (name, " ".join(figures)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
