"""Random rounds for the timing loop bench and the model's answers to them.

Usage: python3 tests/units/loop/loop_vectors.py OUTPUT_DIR [SEED]
Writes rounds.hex (one round a line: gap to the previous delivery, freeze,
skip, then the four ted_sum values) and expect.hex (one round a line: step,
mu, slip_drop, idle_round), and kp.hex with LOOP_KP and LOOP_KI.
"""

import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from timing_loop import TimingLoop, DROP, IDLE  # noqa: E402

ROUNDS = 3000


def main(folder, seed):
    rng = random.Random(seed)
    kp = [500, 3000, 20000, 65535][seed % 4]
    ki = [30000, 500, 4000, 100][seed % 4]
    loop = TimingLoop(kp, ki)
    rounds = []
    expect = []
    drift = 0
    for number in range(ROUNDS):
        if number % 500 == 0:
            drift = rng.choice([-900, -300, 0, 300, 900])
        gap = 64 + (rng.randrange(200) if rng.random() < 0.1 else 0)
        freeze = int(rng.random() < 0.05)
        skip = int(rng.random() < 0.03)
        ted = [max(-32768, min(32767, int(rng.gauss(-drift / 4, 2000))))
               for _ in range(4)]
        if rng.random() < 0.01:
            ted = [rng.choice([-32768, 32767])] * 4
        step, mu, kind = loop.round(freeze=bool(freeze))
        if step and not skip:
            loop.push(number, ted)
        rounds.append((gap, freeze, skip, ted))
        expect.append((step, mu, int(kind == DROP), int(kind == IDLE)))

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "rounds.hex"), "w") as handle:
        for gap, freeze, skip, ted in rounds:
            handle.write("%03x %x %x %s\n" % (gap, freeze, skip,
                         " ".join("%04x" % (t & 0xFFFF) for t in ted)))
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for step, mu, drop, idle in expect:
            handle.write("%x %03x %x %x\n" % (step, mu, drop, idle))
    with open(os.path.join(folder, "kp.hex"), "w") as handle:
        handle.write("%04x\n%04x\n" % (kp, ki))
    kinds = [e[0] for e in expect]
    print("seed %d: LOOP_KP %d LOOP_KI %d, steps 0/1/2/3/4: %s"
          % (seed, kp, ki, "/".join(str(kinds.count(k)) for k in range(5))))


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
