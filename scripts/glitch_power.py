#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys

from band_switch_nets import cells

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)")
INSTANCE = re.compile(r"^\(INSTANCE (\S+)")
NAME = re.compile(r"\\(.)")

# UNITS
# The first pattern that matches an instance name gives its unit. Names are those of the flat timing
# session: a partition's cells carry the partition instance and a slash in front.
TOP_UNITS = [
    ("filter bank, MAC array", r"u_filter_bank\.u_mac_array\."),
    ("filter bank, sample store", r"u_filter_bank\.u_sample_store\."),
    ("filter bank, tap store", r"u_filter_bank\.u_tap_store\."),
    ("filter bank, DFT", r"u_filter_bank\.u_dft\."),
    ("filter bank, output stage", r"u_filter_bank\.u_output_stage\."),
    ("filter bank, control", r"u_filter_bank\."),
    ("timing loop", r"u_timing_loop\."),
    ("symbol merge", r"u_symbol_merge\."),
    ("core control", r"u_core_ctrl\."),
    ("ring node and port", r"u_ring_(node|port)\."),
    ("landing stages", r"u_(fwd|ret|sym_land|ted_land)\w*\."),
    ("ADC port, clock mux and resets", r"(u_adc_port|u_clock_mux|g_region_reset\[\d+\]|u_ring_reset|u_core_reset)\."),
]
EQ_UNITS = [
    ("Farrow interpolator", r"u_farrow\."),
    ("taps: equalizer, decision feedback, slicer", r"u_taps\."),
    ("tap memories", r"u_taps_(re|im)\."),
    ("derotator and timing error detector", r"u_derotator\."),
    ("input buffer", r"u_buffer\."),
    ("control", r"u_control\."),
    ("input registers", r"(sample_\w+|tl_\w+|step_\w+|index_q|clear_\w+|band_q|adapt_q|round_start_q)(\[\d+\])?\$"),
]
IDLE_CELLS = re.compile(r"sg13g2_(fill|decap|antenna)\w*")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def unescape(name):
    return NAME.sub(r"\1", name)


def activity(arguments):
    """SAIF of the window as one line a net: name, transitions per ns and duty."""
    scopes = []
    duration = None
    lines = []
    with open(arguments.saif) as handle:
        for line in handle:
            line = line.strip()
            if match := NET.match(line):
                name, low, high, unknown, toggles = match.groups()
                path = [scope for scope in scopes if scope][arguments.depth:]
                lines.append(("/".join(path + [unescape(name)]), int(low), int(high), int(unknown), int(toggles)))
            elif match := INSTANCE.match(line):
                scopes.append(unescape(match.group(1)))
            elif line.startswith("("):
                if line.startswith("(DURATION"):
                    duration = int(line.split()[1].rstrip(")"))
                elif line.startswith("(TIMESCALE") and line != "(TIMESCALE 1 ps)":
                    sys.exit(f"{arguments.saif}: timescale {line}, not 1 ps")
                if line.count("(") > line.count(")"):
                    scopes.append("")
            elif line == ")":
                scopes.pop()
    if duration is None or not lines:
        sys.exit(f"{arguments.saif}: no duration or no net")
    expected = round(arguments.window_ns * 1000)
    if abs(duration - expected) > 1000:
        sys.exit(f"{arguments.saif}: window of {duration} ps, expected {expected} ps")

    # UNKNOWN NETS
    # A net that stays unknown and never moves, such as an unused read port of a memory, has no activity to
    # lose. One that is unknown for a while and moves would leave its power wrong, so it fails.
    unknown = [path for path, low, high, time, toggles in lines if time > duration // 100]
    moving = [path for path, low, high, time, toggles in lines if time > duration // 100 and toggles]
    if moving:
        sys.exit(f"{arguments.saif}: {len(moving)} nets unknown for over 1% of the window and moving, such as {moving[:5]}")

    with open(arguments.output, "w") as handle:
        for path, low, high, unknown_time, toggles in lines:
            handle.write(f"{{{path}}} {toggles * 1000.0 / duration:.6g} {high / duration:.6g}\n")
    total = sum(toggles for *_, toggles in lines)
    print(f"{arguments.saif}: {len(lines)} nets, {total} transitions in {duration / 1000:.1f} ns, "
          f"{len(unknown)} nets unknown for over 1% of it and never moving")


def ports(netlist, module):
    """{port name: direction} of a module, buses as one name."""
    text = netlist[netlist.index(f"module {module} "):]
    text = text[:text.index("endmodule")]
    return {name: direction
            for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]*);", text, re.M)
            for name in (item.strip() for item in names.split(","))}


def nets_of(value):
    value = value.strip()
    if value.startswith("{"):
        return [item.strip().lstrip("\\").strip() for item in value.strip("{}").split(",") if item.strip()]
    return [value] if value else []


def level_units(netlist, module, patterns, partition_ports=None):
    """{cell: unit} of one level, the cells with generated names walked forward to their first named load."""
    found = list(cells(netlist))
    outputs = {name for name, direction in ports(netlist, module).items() if direction == "output"}
    named = {}
    for kind, name, pins in found:
        unit = next((unit for unit, pattern in patterns if re.match(pattern, name)), None)
        if kind == "fmtrx_eq":
            unit = "partition inputs"
        if unit:
            named[name] = unit

    # LOADS OF EACH NET
    loads = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    for kind, name, pins in found:
        for pin, value in pins.items():
            if kind == "fmtrx_eq":
                is_output = partition_ports.get(pin) == "output"
            else:
                is_output = pin in OUTPUT_PINS or "DOUT" in pin
            for net in nets_of(value):
                if is_output:
                    driven[name].append(net)
                else:
                    loads[net].append(name)

    # FORWARD WALK
    # Breadth first through the loads of the cell's outputs. The first step that reaches a named cell, a
    # partition or an output port decides, by the unit that most of its hits belong to.
    units = {}
    for kind, name, pins in found:
        if name in named:
            units[name] = named[name]
            continue
        if IDLE_CELLS.fullmatch(kind):
            units[name] = "fill, diodes and spares"
            continue
        seen = {name}
        frontier = list(driven.get(name, []))
        unit = None
        while frontier and unit is None and len(seen) < 50000:
            hits = collections.Counter()
            following = []
            for net in frontier:
                if net.split("[")[0] in outputs:
                    hits["output ports"] += 1
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in named:
                        hits[named[load]] += 1
                    else:
                        following += driven.get(load, [])
            if hits:
                unit = max(sorted(hits), key=hits.get)
            frontier = following
        units[name] = unit or "fill, diodes and spares"
    return units


def table(arguments):
    """Power by unit of both runs, both levels."""
    with open(arguments.eq) as handle:
        eq_text = handle.read()
    with open(arguments.top) as handle:
        top_text = handle.read()
    eq_units = level_units(eq_text, "fmtrx_eq", EQ_UNITS)
    top_units = level_units(top_text, "fmtrx", TOP_UNITS, ports(eq_text, "fmtrx_eq"))
    partitions = sorted(name for kind, name, pins in cells(top_text) if kind == "fmtrx_eq")

    def read(path):
        power = collections.defaultdict(float)
        rows = 0
        with open(path) as handle:
            next(handle)
            for line in handle:
                instance, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
                partition, _, name = instance.rpartition("/")
                if partition:
                    if partition not in partitions:
                        sys.exit(f"{path}: {instance} is in no partition")
                    power[("partition", eq_units[name])] += float(total)
                    power[(partition, "total")] += float(total)
                else:
                    power[("top", top_units[name])] += float(total)
                rows += 1
        if not rows:
            sys.exit(f"{path}: no instance")
        return power

    runs = [read(arguments.zero), read(arguments.timed)]
    if arguments.cells:
        runs.insert(1, read(arguments.cells))
    copies = len(partitions)

    # TABLE
    # A partition's figures are the mean of its copies. Each copy's total is given as well.
    rows = []
    for level, order in (("partition", [unit for unit, pattern in EQ_UNITS]), ("top", [unit for unit, pattern in TOP_UNITS])):
        found = {unit for run in runs for (where, unit) in run if where == level}
        scale = copies if level == "partition" else 1
        first = len(rows)
        for unit in order + sorted(found - set(order)):
            rows.append((level, unit, [run.get((level, unit), 0.0) * 1000 / scale for run in runs]))
        rows.append((level, "total", [sum(row[2][index] for row in rows[first:]) for index in range(len(runs))]))
    totals = {row[0]: row[2] for row in rows if row[1] == "total"}
    for partition in partitions:
        rows.append(("partition", f"copy {partition}",
                     [sum(watts for (where, unit), watts in run.items() if where == partition) * 1000 for run in runs]))
    rows.append(("chip", f"top with {copies} partitions",
                 [top + copies * partition for top, partition in zip(totals["top"], totals["partition"])]))

    columns = ["without_delays_mw"] + (["cell_delays_only_mw"] if arguments.cells else []) + ["with_delays_mw"]
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "unit"] + columns + ["difference_mw", "difference_percent"])
        for level, unit, values in rows:
            difference = values[-1] - values[0]
            share = 100 * difference / values[0] if values[0] else 0.0
            writer.writerow([level, unit] + [f"{value:.3f}" for value in values] + [f"{difference:.3f}", f"{share:.1f}"])
            print(f"{level:9s} {unit:45s} " + " ".join(f"{value:9.3f}" for value in values)
                  + f" {difference:+8.3f} mW {share:+6.1f}%")

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    convert = commands.add_parser("activity")
    convert.add_argument("--saif", required=True)
    convert.add_argument("--output", required=True)
    convert.add_argument("--window-ns", type=float, required=True)
    convert.add_argument("--depth", type=int, default=2, help="scopes above the top of the netlist")
    by_unit = commands.add_parser("units")
    by_unit.add_argument("--eq", required=True, help="the partition's routed netlist")
    by_unit.add_argument("--top", required=True, help="the top's routed netlist")
    by_unit.add_argument("--zero", required=True, help="instance power of the run without delays")
    by_unit.add_argument("--timed", required=True, help="instance power of the run with delays")
    by_unit.add_argument("--cells", help="instance power of a run with cell delays alone")
    by_unit.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "activity":
        activity(arguments)
    else:
        table(arguments)


if __name__ == "__main__":
    main()
