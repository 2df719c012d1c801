#!/usr/bin/env python3
"""Run the fmtrx_eq RTL against model/equalizer.py and print one pass/fail line.

Usage: run_equalizer.py [--build DIR] [--case NAME ...]
"""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import equalizer  # noqa: E402

SYMBOL_LATENCY = 57
TED_LATENCY = 77
RESET_CYCLES = 10
ROUND_CYCLES = 64


# STIMULUS
class Case:
    def __init__(self, name, eq_taps, rounds, seed, data, timing,
                 clear_at=None, band_switch=None, frozen=(), configs=None):
        self.name = name
        self.eq_taps = eq_taps
        self.rounds = rounds
        self.seed = seed
        self.data = data
        self.timing = timing
        self.clear_at = clear_at
        self.band_switch = band_switch
        self.frozen = set(frozen)
        self.configs = configs or {}


CASES = [
    Case("random_taps12", 12, 700, 1, "random", "random",
         clear_at=(300, 37, 0), band_switch=450, frozen=range(450, 470),
         configs={100: (6, 9), 200: (3, 2), 250: (15, 0)}),
    Case("qam_taps12", 12, 1500, 2, "qam", "steady"),
    Case("random_taps8", 8, 500, 3, "random", "random",
         clear_at=(250, 5, 1), band_switch=150, frozen=range(150, 160)),
    Case("random_taps14", 14, 500, 4, "random", "random",
         clear_at=(200, 50, 0), configs={120: (0, 15)}),
    Case("qam_taps14", 14, 1200, 5, "qam", "drift"),
]


def qam_level(rng):
    return (2 * rng.randrange(-8, 8) + 1) * equalizer.LEVEL_16


def make_data(case, rng):
    """Subchannel sample streams, 2 per round per subchannel."""
    count = 2 * case.rounds
    streams = []
    for s in range(16):
        if case.data == "random":
            stream = []
            for n in range(count):
                if (n // 200) % 2 == 0:
                    stream.append((rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)))
                else:
                    stream.append((qam_level(rng) + rng.randrange(-300, 300),
                                   qam_level(rng) + rng.randrange(-300, 300)))
            streams.append(stream)
            continue
        symbols = [(qam_level(rng), qam_level(rng)) for _ in range(count // 2 + 2)]
        echo = (0.03 + 0.002 * s, -0.02)
        ideal = []
        for n in range(count):
            # odd samples carry the symbols, which puts them on the late sample of a round
            a = symbols[n // 2]
            if n % 2 == 1:
                i, q = a
            else:
                b = symbols[n // 2 - 1] if n >= 2 else (0, 0)
                i = (a[0] + b[0]) / 2
                q = (a[1] + b[1]) / 2
            if n >= 2:
                p = ideal[n - 2]
                i += echo[0] * p[0] - echo[1] * p[1]
                q += echo[0] * p[1] + echo[1] * p[0]
            ideal.append((i, q))
        streams.append([(int(round(i + rng.gauss(0, 20))), int(round(q + rng.gauss(0, 20))))
                        for i, q in ideal])
    return streams


def make_timing(case, rng):
    """tl_step and tl_mu per round, keeping the backlog W - B between 4 and 8."""
    steps = []
    mus = []
    base = 0
    mu = 0
    for r in range(case.rounds):
        written = 2 * (r + 1)
        if written - base < 6:
            step = 0
        elif case.timing == "random":
            wanted = rng.choice([2] * 6 + [0, 1, 3, 4])
            step = 2
            for candidate in (wanted, 2):
                backlog = written - base - candidate
                if candidate == 0 or 4 <= backlog <= 8:
                    if 4 <= backlog <= 8 or (candidate == 0 and backlog <= 8):
                        step = candidate
                        break
            mu = rng.randrange(1024)
        elif case.timing == "drift":
            mu += 3
            step = 2
            if mu >= 1024:
                mu -= 1024
                step = 3
            if written - base - step < 4:
                step = 0
                mu = (mu + 1021) % 1024
        else:
            step = 2
        base += step
        steps.append(step)
        mus.append(mu)
    return steps, mus


def build_stimulus(case):
    rng = random.Random(case.seed)
    streams = make_data(case, rng)
    steps, mus = make_timing(case, rng)
    band = 0
    step_ff, step_fb = 8, 8
    lines = []
    rounds = []
    for _ in range(RESET_CYCLES):
        lines.append([0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 8, 8, 0])
    start = len(lines)
    total = start + ROUND_CYCLES * case.rounds + 200
    for r in range(case.rounds):
        if r in case.configs:
            step_ff, step_fb = case.configs[r]
        if case.band_switch is not None and r == case.band_switch:
            band = 1 - band
        adapt = 0 if r in case.frozen else 1
        rounds.append(dict(step=steps[r], mu=mus[r], band=band, adapt=adapt,
                           step_ff=step_ff, step_fb=step_fb,
                           samples=[streams[s][2 * r:2 * r + 2] for s in range(16)]))
    current = dict(step=0, mu=0, band=0, adapt=1, step_ff=8, step_fb=8)
    for cycle in range(start, total):
        offset = cycle - start
        r = offset // ROUND_CYCLES
        phase = offset % ROUND_CYCLES
        line = [1, 0, 0, 0, 0, 0, 0, 0]
        if r < case.rounds and phase % 2 == 0:
            s = (phase % 32) // 2
            n = 2 * r + phase // 32
            i, q = streams[s][n]
            line[4:8] = [1, s, i & 0xFFFF, q & 0xFFFF]
        if r < case.rounds and phase == ROUND_CYCLES - 1:
            current = rounds[r]
            line[1:4] = [1, current["step"], current["mu"]]
        clear = 0
        if case.clear_at is not None:
            clear_round, clear_phase, clear_band = case.clear_at
            if r == clear_round and phase == clear_phase:
                clear = 1 | (clear_band << 1)
        line += [current["band"], current["adapt"], current["step_ff"],
                 current["step_fb"], clear]
        lines.append(line)
    return lines, rounds


# SIMULATION
def build(eq_taps, build_dir):
    target = os.path.join(build_dir, "taps%d" % eq_taps)
    binary = os.path.join(target, "Vtb_fmtrx_eq")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    sram = os.path.join(kit, "sg13g2_sram/verilog")
    cells = os.path.join(kit, "sg13g2_stdcell/verilog")
    rtl = os.path.join(ROOT, "rtl")
    sources = [os.path.join(HERE, "tb_fmtrx_eq.sv")]
    sources += sorted(os.path.join(rtl, f) for f in os.listdir(rtl)
                      if f.startswith("eq_")
                      or f in ("fmtrx_eq.sv", "sram_tp_256x32.sv", "clock_gate.sv"))
    sources += [os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
                os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
                os.path.join(cells, "sg13g2_stdcell.v"),
                os.path.join(cells, "sg13g2_udp.v")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "--top-module", "tb_fmtrx_eq", "-GEQ_TAPS=%d" % eq_taps,
               "--Mdir", target, "-o", "Vtb_fmtrx_eq"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise RuntimeError("simulator build failed for EQ_TAPS=%d" % eq_taps)
    return binary


# CHECK
def check(case, rounds, result_path, log):
    starts = []
    symbols = {}
    teds = {}
    busy_edges = []
    bench_errors = None
    with open(result_path) as handle:
        for line in handle:
            part = line.split()
            if part[0] == "R":
                starts.append(int(part[1]))
            elif part[0] == "S":
                j, cycle, index, i, q = map(int, part[1:])
                symbols[cycle] = (j, index, i, q)
            elif part[0] == "T":
                j, cycle, value = map(int, part[1:])
                teds[(j, cycle)] = value
            elif part[0] == "C":
                busy_edges.append((int(part[1]), int(part[2])))
            elif part[0] == "E":
                bench_errors = int(part[1])
    failures = []
    if bench_errors is None:
        failures.append("testbench did not finish")
    elif bench_errors:
        failures.append("%d testbench assertion errors" % bench_errors)
    if len(starts) != len(rounds):
        failures.append("saw %d round starts, expected %d" % (len(starts), len(rounds)))
        return failures, {}

    def busy_at(cycle):
        value = 1
        for edge_cycle, edge_value in busy_edges:
            if edge_cycle <= cycle:
                value = edge_value
        return value

    model = equalizer.Equalizer(case.eq_taps)
    cleared = False
    expected_symbols = {}
    expected_teds = {}
    skipped = 0
    decisions = []
    for r, parameters in enumerate(rounds):
        skip = bool(busy_at(starts[r] + 2))
        if skip and parameters["step"] != 0:
            skipped += 1
        if (case.clear_at is not None and not cleared and r > case.clear_at[0] - 1
                and skip and starts[r] > RESET_CYCLES + 200):
            model.clear(case.clear_at[2])
            cleared = True
        out, ted = model.round(parameters["samples"], parameters["step"], parameters["mu"],
                               parameters["band"], parameters["adapt"],
                               parameters["step_ff"], parameters["step_fb"], skip)
        for index, i, q in out:
            j = index % 4
            slot = index // 4
            expected_symbols[starts[r] + SYMBOL_LATENCY + 16 * slot + 4 * j] = (j, index, i, q)
            decisions.append((r, index, i, q))
        for j in range(4):
            if ted[j] is not None:
                expected_teds[(j, starts[r] + TED_LATENCY + 4 * j)] = ted[j]
    if case.clear_at is not None and not cleared:
        failures.append("the clear never took effect")
    mismatches = 0
    for cycle in sorted(set(expected_symbols) | set(symbols)):
        if expected_symbols.get(cycle) != symbols.get(cycle):
            mismatches += 1
            if mismatches <= 5:
                log.write("%s cycle %d: rtl %s model %s\n" % (case.name, cycle, symbols.get(cycle),
                                                            expected_symbols.get(cycle)))
    if mismatches:
        failures.append("%d symbol mismatches" % mismatches)
    ted_mismatches = sum(1 for key in set(expected_teds) | set(teds)
                         if expected_teds.get(key) != teds.get(key))
    if ted_mismatches:
        failures.append("%d ted_sum mismatches" % ted_mismatches)
    figures = dict(symbols=len(symbols), teds=len(teds), skipped=skipped)
    if case.data == "qam" and decisions:
        figures["off_level_last_200_rounds"] = off_level(case, decisions)
    return failures, figures


def off_level(case, decisions):
    """Soft symbol components of the last 200 rounds more than half a level unit off the grid."""
    errors = 0
    for r, _, i, q in decisions:
        if r < case.rounds - 200:
            continue
        for value in (i, q):
            level = max(-8, min(7, value >> 7))
            if abs(value - (2 * level + 1) * equalizer.LEVEL_12) > equalizer.LEVEL_12 // 2:
                errors += 1
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("EQ_BUILD", "build/units/equalizer"))
    parser.add_argument("--case", action="append")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    cases = [c for c in CASES if not arguments.case or c.name in arguments.case]
    binaries = {}
    passed = 0
    failed = 0
    for case in cases:
        if case.eq_taps not in binaries:
            binaries[case.eq_taps] = build(case.eq_taps, arguments.build)
        lines, rounds = build_stimulus(case)
        work = os.path.join(arguments.build, case.name)
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(work, "stimulus.txt"), "w") as handle:
            for line in lines:
                handle.write(" ".join("%x" % v for v in line) + "\n")
        result = subprocess.run([binaries[case.eq_taps], "+verilator+error+limit+1000"], cwd=work, capture_output=True,
                                text=True, timeout=1200)
        with open(os.path.join(work, "simulation.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(os.path.join(work, "results.txt")):
            failures, figures = ["simulation exited with %d" % result.returncode], {}
        else:
            failures, figures = check(case, rounds, os.path.join(work, "results.txt"), sys.stdout)
        text = " ".join("%s=%s" % item for item in sorted(figures.items()))
        if failures:
            failed += 1
            print("FAIL %s: %s (%s)" % (case.name, "; ".join(failures), text))
        else:
            passed += 1
            print("PASS %s (%s)" % (case.name, text))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
