#!/usr/bin/env python3

import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import equalizer  # noqa: E402
import fmtrx_model  # noqa: E402
import gen_cases  # noqa: E402

CYCLE_NS = 7.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--span", type=int, default=64, help="rounds in each mean")
    parser.add_argument("--rounds-log", help="log of a workload run with the round marks of tests/netlist/workload_rounds.sv")
    parser.add_argument("--from-ns", type=float, help="start of the power window")
    parser.add_argument("--to-ns", type=float, help="end of the power window")
    parser.add_argument("--rounds", type=int, help="rounds in the power window")
    parser.add_argument("--settle", type=float, default=0.1,
                        help="largest departure of a span's mean from the mean of all later rounds")
    arguments = parser.parse_args()

    case = next(case for case in gen_cases.CASES if case.name == "workload")
    proto = channel.prototype()
    levels, adc = gen_cases.stimulus(case, proto, channel.calibrate(proto))

    # TRACE OF EACH ROUND
    # The slicer error and the summed tap movement of all 16 subchannels, read from the model's own state
    # after every call of its round.
    errors = []
    motion = []
    original = equalizer.Equalizer.round

    def traced(self, *args, **kwargs):
        before = [[[list(word[:2]) for word in slot] for slot in partition.memory[0]] for partition in self.partitions]
        out = original(self, *args, **kwargs)
        power = sum(i * i + q * q for partition in self.partitions for i, q in partition.error) / 16
        moved = sum(abs(word[0] - old[0]) + abs(word[1] - old[1])
                    for partition, slots in zip(self.partitions, before)
                    for slot, old_slot in zip(partition.memory[0], slots)
                    for word, old in zip(slot, old_slot))
        errors.append(power)
        motion.append(moved)
        return out

    equalizer.Equalizer.round = traced
    fmtrx_model.receive(adc, proto, case.regs)

    # SETTLED ROUND
    # The first round from which every later mean over a span stays within the given share of the mean of
    # all later rounds, for the error power and for the tap motion alike.
    def means(values):
        return [sum(values[start:start + arguments.span]) / arguments.span
                for start in range(0, len(values) - arguments.span + 1)]

    def steady(values, running, start):
        tail = sum(values[start:]) / len(values[start:])
        return all(abs(mean - tail) <= arguments.settle * tail for mean in running[start:])

    error_means = means(errors)
    motion_means = means(motion)
    settled = next(start for start in range(len(error_means))
                   if steady(errors, error_means, start) and steady(motion, motion_means, start))
    for start in range(0, len(error_means), arguments.span):
        print(f"rounds {start:4d} to {start + arguments.span - 1:4d}: error power {error_means[start]:10.1f}, "
              f"tap motion {motion_means[start]:8.1f}")
    print(f"SETTLED {settled} of {len(errors)} rounds")

    # WINDOW
    # The window must open on a round mark at or after the settled round and span whole rounds of 64 cycles.
    if arguments.rounds_log:
        marks = {}
        with open(arguments.rounds_log) as handle:
            for line in handle:
                if line.startswith("ROUND "):
                    number, time = line.split()[1:3]
                    marks[int(number)] = float(time)
        first = next((number for number, time in marks.items() if abs(time - arguments.from_ns) < 0.01), None)
        if first is None:
            sys.exit(f"FAIL: no round starts at {arguments.from_ns} ns in {arguments.rounds_log}")
        length = arguments.to_ns - arguments.from_ns
        if abs(length - arguments.rounds * 64 * CYCLE_NS) > 0.01:
            sys.exit(f"FAIL: the window of {length} ns is not {arguments.rounds} rounds")
        if first < settled:
            sys.exit(f"FAIL: the window opens at round {first}, before the settled round {settled}")
        print(f"WINDOW rounds {first} to {first + arguments.rounds - 1}, {arguments.rounds * 64} cycles, "
              f"{arguments.from_ns} to {arguments.to_ns} ns, settled from round {settled}")


if __name__ == "__main__":
    main()
