#!/usr/bin/env python3
"""Run the filter bank testbench against the bit-accurate model."""

import argparse
import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import filter_bank  # noqa: E402

RTL = ["clock_gate.sv", "sram_sp_64x64.sv", "fb_sample_store.sv", "fb_tap_store.sv",
       "fb_mac_lane.sv", "fb_mac_array.sv", "fb_complex_multiplier.sv",
       "fb_dft.sv", "fb_output_stage.sv", "fb_filter_bank.sv"]
SRAM_MODELS = ["RM_IHPSG13_1P_64x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]

TONE_SUBCHANNELS = [0, 5, 10, 15]
TONE_AMPLITUDE = 400


def lowpass_prototype():
    """Windowed sinc with its cut-off at fs/64, peak tap 0.9 of full scale."""
    taps = []
    for n in range(256):
        t = (n - 127.5) / 32.0
        sinc = 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
        ratio = (2.0 * n / 255.0) - 1.0
        window = bessel_i0(8.0 * math.sqrt(1.0 - ratio * ratio)) / bessel_i0(8.0)
        taps.append(sinc * window)
    peak = max(abs(x) for x in taps)
    return [int(round(x / peak * 0.9 * 32767)) for x in taps]


def bessel_i0(x):
    total, term, k = 1.0, 1.0, 1
    while term > 1e-12 * total:
        term *= (x / (2.0 * k)) ** 2
        total += term
        k += 1
    return total


def random_word(rng, bits, extremes=0.05):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if rng.random() < extremes:
        return rng.choice([low, high, low + 1, -1, 0])
    return rng.randint(low, high)


def tone(subchannel, count, phase):
    step = 2.0 * math.pi * (2 * subchannel + 1) / 64.0
    return [int(round(TONE_AMPLITUDE * math.cos(step * n + phase))) for n in range(count)]


def build_cases(rng):
    random_proto = [random_word(rng, 16) for _ in range(256)]
    quiet_proto = [x // 16 for x in random_proto]
    lowpass = lowpass_prototype()
    segments = []

    # random data, random full-scale prototype, samples every second cycle
    segments.append(dict(name="random full scale", band=0, proto=random_proto,
                         samples=[random_word(rng, 12) for _ in range(16 * 40)],
                         gaps=None, drain=True))
    # random data, low-pass prototype, irregular sample spacing
    segments.append(dict(name="low-pass, irregular spacing", band=1, proto=lowpass,
                         samples=[random_word(rng, 12) for _ in range(16 * 30)],
                         gaps="random", drain=True))
    # quiet prototype, halted in the middle of a frame with frames in flight
    segments.append(dict(name="halt in flight", band=0, proto=quiet_proto,
                         samples=[random_word(rng, 12) for _ in range(16 * 12 + 9)],
                         gaps=None, drain=False))
    for s in TONE_SUBCHANNELS:
        segments.append(dict(name="centre tone %d" % s, band=1, proto=lowpass,
                             samples=tone(s, 16 * 24, rng.uniform(0, 2 * math.pi)),
                             gaps=None, drain=True, tone=s))

    # band flips in the middle of frames 8 and 16, so frames 8 to 15 use band 1
    segments.append(dict(name="band change mid-stream", band=0, proto=quiet_proto,
                         samples=[random_word(rng, 12) for _ in range(16 * 24)],
                         gaps=None, drain=True,
                         band_changes={16 * 8 + 7: 1, 16 * 16 + 7: 0}))
    # prototype reads and writes while running are answered but ignored, also
    # in a pause of the samples when the MAC array is idle
    segments.append(dict(name="prototype access running", band=1, proto=lowpass,
                         samples=[random_word(rng, 12) for _ in range(16 * 16)],
                         gaps=None, drain=True,
                         accesses={16 * 3 + 5: ("R", 0x100 | 17, 0, 0),
                                   16 * 6 + 15: ("W", 0x100 | 100, ~lowpass[100], 80),
                                   16 * 9 + 2: ("W", 0x000 | 3, ~quiet_proto[3], 0),
                                   16 * 12 + 9: ("R", 0x000 | 200, 0, 0),
                                   16 * 13 + 15: ("R", 0x100 | 101, 0, 80)},
                         check_after=[("R", 0x100 | 100, lowpass[100]),
                                      ("R", 0x000 | 3, quiet_proto[3])]))
    # run drops for one cycle, then for two, in the middle of frames in flight
    segments.append(dict(name="run dropped 1 cycle", band=1, proto=lowpass,
                         samples=[random_word(rng, 12) for _ in range(16 * 10 + 5)],
                         gaps=None, drain=False, drop=1))
    segments.append(dict(name="run dropped 2 cycles", band=1, proto=lowpass,
                         samples=[random_word(rng, 12) for _ in range(16 * 7 + 12)],
                         gaps=None, drain=False, drop=2))
    segments.append(dict(name="after short drops", band=1, proto=lowpass,
                         samples=[random_word(rng, 12) for _ in range(16 * 12)],
                         gaps=None, drain=True))
    return random_proto, quiet_proto, lowpass, segments


def frame_protos(segment, band_protos):
    """Prototype of every frame of a segment.

    The band is taken when a frame's MAC pass starts, a few cycles after its
    last sample, so a change in the middle of frame k applies from frame k.
    """
    changes = segment.get("band_changes", {})
    result = []
    for m in range(len(segment["samples"]) // 16):
        band = segment["band"]
        for n in sorted(changes):
            if n // 16 <= m:
                band = changes[n]
        result.append(band_protos[band])
    return result


def write_commands(path, rng, band_protos, segments):
    lines = []
    for band, proto in enumerate(band_protos):
        for n, h in enumerate(proto):
            lines.append("W %x %x" % ((band << 8) | n, h & 0xffff))
    for band, proto in enumerate(band_protos):
        for n in range(256):
            lines.append("R %x %x" % ((band << 8) | n, proto[n] & 0xffff))
    restarted = False
    for segment in segments:
        if segment["proto"] is not band_protos[segment["band"]]:
            for n, h in enumerate(segment["proto"]):
                lines.append("W %x %x" % ((segment["band"] << 8) | n, h & 0xffff))
            band_protos[segment["band"]] = segment["proto"]
        segment["frame_protos"] = frame_protos(segment, band_protos)
        if not restarted:
            lines.append("B %x 0" % segment["band"])
            lines.append("G 0 0")
        for n, x in enumerate(segment["samples"]):
            gap = 2
            if segment["gaps"] == "random":
                gap = rng.choice([2, 2, 2, 3, 4, 5]) if rng.random() > 0.02 else rng.randint(20, 60)
            lines.append("S %x %x" % (gap, x & 0xfff))
            if n in segment.get("band_changes", {}):
                lines.append("B %x 0" % segment["band_changes"][n])
            if n in segment.get("accesses", {}):
                op, address, data, pause = segment["accesses"][n]
                if pause:
                    lines.append("D %x 0" % pause)
                lines.append("%s %x %x" % (op, address, data & 0xffff))
        if "drop" in segment:
            lines.append("Q %x 0" % segment["drop"])
            restarted = True
            continue
        restarted = False
        lines.append("D %x 0" % (300 if segment["drain"] else 1))
        lines.append("H 0 0")
        lines.append("D %x 0" % 20)
        for op, address, data in segment.get("check_after", []):
            lines.append("%s %x %x" % (op, address, data & 0xffff))
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def build(build_dir, root):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sources = [os.path.join(root, "rtl", f) for f in RTL]
    sources += [os.path.join(sram, f) for f in SRAM_MODELS]
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sources += [os.path.join(cells, f) for f in CELL_MODELS]
    sources.append(os.path.join(HERE, "tb_filter_bank.sv"))
    command = ["verilator", "--binary", "--timing", "--threads", "4", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
               "--timescale", "1ns/1ps", "--top-module", "tb_filter_bank", "--Mdir", build_dir,
               "-o", "tb_filter_bank"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(build_dir, "tb_filter_bank")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "filter_bank"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    rng = random.Random(args.seed)

    random_proto, quiet_proto, lowpass, segments = build_cases(rng)
    commands = os.path.join(args.build, "commands.txt")
    log = os.path.join(args.build, "outputs.txt")
    write_commands(commands, rng, [random_proto, lowpass], segments)

    binary = build(args.build, ROOT)
    result = subprocess.run([binary, "+commands=" + commands, "+log=" + log],
                            stdout=subprocess.PIPE, text=True)
    print(result.stdout.strip().splitlines()[-1] if result.stdout else "no bench output")

    failures = []
    if result.returncode != 0:
        failures.append("bench exited with %d" % result.returncode)

    received = {}
    frame_ends = {}
    output_cycles = {}
    bench_errors = None
    with open(log) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "O":
                seg, s, i, q = (int(x) for x in fields[1:5])
                received.setdefault(seg, []).append((s, i, q))
                output_cycles.setdefault(seg, []).append(int(fields[6]))
            elif fields[0] == "L":
                frame_ends.setdefault(int(fields[1]), []).append(int(fields[2]))
            elif fields[0] == "E":
                bench_errors = int(fields[1])
    if bench_errors is None:
        failures.append("bench log has no end line")
    elif bench_errors:
        failures.append("%d bench check errors" % bench_errors)

    compared = 0
    saturated = 0
    for number, segment in enumerate(segments, start=1):
        expected = [filter_bank.frame_outputs(segment["samples"], proto, m)
                    for m, proto in enumerate(segment["frame_protos"])]
        flat = [(s, i, q) for frame in expected for s, (i, q) in enumerate(frame)]
        got = received.get(number, [])
        if segment["drain"] and len(got) != len(flat):
            failures.append("%s: %d outputs, expected %d" % (segment["name"], len(got), len(flat)))
        if not segment["drain"] and len(got) > len(flat):
            failures.append("%s: %d outputs, more than the model's %d" % (segment["name"], len(got), len(flat)))
        for n, (a, b) in enumerate(zip(got, flat)):
            if a != b:
                failures.append("%s: output %d is %s, model %s" % (segment["name"], n, a, b))
                break
        compared += min(len(got), len(flat))
        saturated += sum(1 for _, i, q in flat if abs(i) >= 32767 or abs(q) >= 32767)
        print("%-28s %4d frames expected, %4d outputs received" % (segment["name"], len(expected), len(got)))

        if "tone" in segment:
            s = segment["tone"]
            steady = [got[n] for n in range(len(got)) if n // 16 >= 16]
            wanted = [complex(i, q) for (t, i, q) in steady if t == s]
            others = [abs(complex(i, q)) for (t, i, q) in steady if t != s]
            spread = max(abs(x - wanted[0]) for x in wanted) if wanted else float("inf")
            level = abs(wanted[0]) if wanted else 0.0
            leak = max(others) if others else float("inf")
            print("    subchannel %2d: |X| %.0f, spread %.1f, largest other %.1f" % (s, level, spread, leak))
            if not wanted or spread > 0.001 * level or leak * 30 > level:
                failures.append("centre tone %d not constant or not selective" % s)

    latencies = set()
    for seg, cycles in output_cycles.items():
        for n, cycle in enumerate(cycles):
            frame, s = divmod(n, 16)
            latencies.add(cycle - frame_ends[seg][frame] - 2 * s)
    print("latency from the last sample of a frame to subchannel s: %s + 2s cycles"
          % ", ".join(str(x) for x in sorted(latencies)))
    if len(latencies) != 1:
        failures.append("latency is not fixed")
    print("outputs compared %d, of which saturated in the model %d" % (compared, saturated))
    for failure in failures[:20]:
        print("  " + failure)
    print("filter bank unit: %s" % ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
