"""256-QAM decisions of the receiver model with every other subchannel idle.

Run from the project's root: python3 model/idle_neighbours.py --active even odd --ppm 0 600
The exit status is 1 for a wrong decision and 2 for a run that did not complete.
"""

import argparse
import sys
import traceback

import numpy as np

import channel
import fmtrx_model
import gen_cases
from fmtrx_model import ADDR_LOOP_KI, ADDR_LOOP_KP
from timing_loop import DROP

PARITIES = {
    "even": set(range(0, 16, 2)),
    "odd": set(range(1, 16, 2)),
    "all": set(range(16)),
}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--active", nargs="+", choices=sorted(PARITIES), default=["even"])
    parser.add_argument("--ppm", nargs="+", type=float, default=[0.0])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1])
    parser.add_argument("--rounds", type=int, default=3000)
    parser.add_argument("--counted", type=int, default=1000, help="last rounds counted")
    parser.add_argument("--largest", type=int, default=15, help="largest level, 15 for 256-QAM")
    parser.add_argument("--hold-timing", action="store_true",
                        help="LOOP_KP and LOOP_KI at 0, so the base point stays where the far end is calibrated")
    parser.add_argument("--inner-rounds", type=int, default=0,
                        help="symbols at the start that use only the four inner points")
    return parser.parse_args()


def aligned(result, levels, s):
    """(round, soft symbol, sent level) of subchannel s, in level units."""
    pairs = []
    count = 0
    skipped = 0
    for r in result.rounds:
        if r.kind == DROP:
            skipped += 1
        for index, i, q in r.symbols:
            if index != s:
                continue
            k = count + skipped - 9
            count += 1
            if 0 <= k < len(levels[s]):
                pairs.append((r.number, complex(i, q) / 64.0, complex(*levels[s][k])))
    return pairs


def scatter(result, counted):
    """Rms distance of the late sample from a straight line over the far end's symbols."""
    base = 0
    symbol = 0
    points = []
    for r in result.rounds:
        base += r.step
        if r.step:
            symbol += 2 if r.step == 4 else 1
            if r.number >= len(result.rounds) - counted:
                points.append((symbol, base + 1 + r.mu / 1024.0))
    points = np.array(points)
    fit = np.polyfit(points[:, 0], points[:, 1], 1)
    return float(np.std(points[:, 1] - np.polyval(fit, points[:, 0])))


def stimulus(case, inner_rounds, proto, gains):
    if not inner_rounds:
        return gen_cases.stimulus(case, proto, gains)

    rng = np.random.default_rng(case.seed)
    symbols = case.rounds + 16
    levels = channel.random_levels(rng, symbols, case.active, case.largest)
    inner = channel.random_levels(rng, symbols, case.active, 1)
    for s in range(16):
        levels[s][:inner_rounds] = inner[s][:inner_rounds]
    amplitudes = channel.levels_to_amplitudes(levels, gains)
    adc = channel.adc_samples(amplitudes, 32 * case.rounds, ppm=case.ppm, seed=case.seed)
    return levels, adc


def run(active, ppm, seed, options, proto, gains):
    regs = {}
    if options.hold_timing:
        regs = {ADDR_LOOP_KP: 0, ADDR_LOOP_KI: 0}
    case = gen_cases.Case("idle_neighbours", options.rounds, regs, PARITIES[active],
                          options.largest, ppm=ppm, seed=seed)
    levels, adc = stimulus(case, options.inner_rounds, proto, gains)
    result = fmtrx_model.receive(adc, proto, case.regs)
    first = options.rounds - options.counted
    errors = gen_cases.decision_errors(result, levels, first)

    print("active %s, %g ppm, seed %d, %d rounds, wrong decisions in the last %d"
          % (active, ppm, seed, options.rounds, options.counted))
    print("     s   wrong   total   error, dB")
    wrong = 0
    for s in sorted(case.active):
        pairs = [(y, a) for number, y, a in aligned(result, levels, s) if number >= first]
        soft = np.array([y for y, a in pairs])
        sent = np.array([a for y, a in pairs])
        error = np.mean(abs(soft - sent) ** 2) / np.mean(abs(sent) ** 2)
        print("    %2d  %6d  %6d  %8.1f" % (s, errors[s][0], errors[s][1], 10 * np.log10(error)))
        if errors[s][1] == 0:
            raise RuntimeError("subchannel %d delivered no symbol in the counted rounds" % s)
        wrong += errors[s][0]
    steps = [r.step for r in result.rounds]
    print("    loop: scatter %.4f T/2, %d steps of 1, %d of 3, %d idle rounds, %d drops"
          % (scatter(result, options.counted), steps.count(1), steps.count(3),
             result.idle_rounds, result.slip_drops))
    return wrong


def main():
    options = arguments()
    proto = channel.prototype()
    gains = channel.calibrate(proto)
    wrong = 0
    incomplete = 0
    runs = 0
    for active in options.active:
        for ppm in options.ppm:
            for seed in options.seeds:
                runs += 1
                try:
                    wrong += run(active, ppm, seed, options, proto, gains)
                except Exception:
                    traceback.print_exc()
                    print("active %s, %g ppm, seed %d: the run did not complete" % (active, ppm, seed))
                    incomplete += 1

    if incomplete:
        print("idle neighbours: FAIL, %d of %d runs did not complete" % (incomplete, runs))
        return 2
    if wrong:
        print("idle neighbours: FAIL, %d wrong decisions in %d runs" % (wrong, runs))
        return 1
    print("idle neighbours: PASS, no wrong decision in %d runs" % runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
