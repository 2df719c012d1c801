#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from band_switch_nets import cells

REGISTER = re.compile(r"sg13g2_(s?df|dl)\w*")
PERIOD_PS = 7500
EDGE_PS = 4650  # rising edges of clk_plc in the bench, modulo the period


def reference(scope, name):
    return f"{scope}.{name}" if re.fullmatch(r"\w+", name) else f"{scope}.\\{name} "


def module(arguments):
    """A module that dumps the output of every register of both levels."""
    with open(arguments.top) as handle:
        top = list(cells(handle.read()))
    with open(arguments.eq) as handle:
        inside = [name for kind, name, pins in cells(handle.read()) if REGISTER.fullmatch(kind) and "Q" in pins]
    outputs = [reference("fmtrx_tb.dut", name) + ".Q" for kind, name, pins in top
               if REGISTER.fullmatch(kind) and "Q" in pins]
    for partition in [name for kind, name, pins in top if kind == "fmtrx_eq"]:
        outputs += [reference(f"fmtrx_tb.dut.{partition}", name) + ".Q" for name in inside]
    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\nmodule register_trace;\n\n  string file = \"registers.vcd\";\n\n")
        handle.write("  initial begin\n    void'($value$plusargs(\"trace_file=%s\", file));\n    $dumpfile(file);\n")
        handle.write("    $dumpvars(0,\n" + ",\n".join(f"      {output}" for output in outputs) + "\n    );\n  end\n\nendmodule\n")
    print(f"{len(outputs)} registers")


def changes(path, until_ps):
    names = {}
    scope = []
    found = collections.defaultdict(list)
    time = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("$var"):
                fields = line.split()
                names.setdefault(fields[3], ".".join(scope + [" ".join(fields[4:-1])]))
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("#"):
                time = int(line[1:])
                if time > until_ps:
                    break
            elif line[:1] in ("0", "1", "x", "z"):
                found[line[1:].strip()].append((time, line[0]))
    return names, found


def compare(arguments):
    """Registers whose value after a clk_plc edge differs between a run without delays and a timed run.

    A change in the first run falls on its edge, one in the timed run up to a period after it, since the clock
    tree and the register take time. Unknown values are not compared.
    """
    until_ps = round(arguments.until_ns * 1000)
    from_ps = round(arguments.from_ns * 1000)
    names, reference_changes = changes(arguments.reference, until_ps + PERIOD_PS)
    timed_names, timed_changes = changes(arguments.timed, until_ps + PERIOD_PS)
    if sorted(names.values()) != sorted(timed_names.values()):
        sys.exit("the two dumps hold different registers")
    timed_codes = {name: code for code, name in timed_names.items()}

    def by_cycle(values, exact):
        cycles = {}
        for time, value in values:
            if time < from_ps:
                continue
            if exact and (time - EDGE_PS) % PERIOD_PS:
                continue
            cycle = (time - EDGE_PS - (0 if exact else 1)) // PERIOD_PS
            if cycle * PERIOD_PS + EDGE_PS < until_ps:
                cycles[cycle] = value
        return cycles

    differing = []
    for code, name in names.items():
        first = by_cycle(reference_changes.get(code, []), True)
        second = by_cycle(timed_changes.get(timed_codes[name], []), False)
        held = [None, None]
        for cycle in sorted(set(first) | set(second)):
            held = [first.get(cycle, held[0]), second.get(cycle, held[1])]
            if None not in held and held[0] != held[1] and "x" not in held and "z" not in held:
                differing.append((cycle * PERIOD_PS + EDGE_PS, name, held[0], held[1]))
                break
    differing.sort()
    for time, name, before, after in differing[:arguments.shown]:
        print(f"{time / 1000:.3f} ns {name}: {before} without delays, {after} timed")
    print(f"{len(differing)} registers differ by cycle from {arguments.from_ns} to {arguments.until_ns} ns")
    return 1 if differing else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("module")
    writer.add_argument("--eq", required=True)
    writer.add_argument("--top", required=True)
    writer.add_argument("--output", required=True)
    checker = commands.add_parser("compare")
    checker.add_argument("--reference", required=True, help="dump of the run without delays")
    checker.add_argument("--timed", required=True)
    checker.add_argument("--from-ns", type=float, default=0.0)
    checker.add_argument("--until-ns", type=float, required=True)
    checker.add_argument("--shown", type=int, default=20)
    arguments = parser.parse_args()
    if arguments.command == "module":
        module(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
