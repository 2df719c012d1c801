#!/usr/bin/env python3
"""Break sign-off's power of one level down by unit and by cell class.

Reads a sign-off output folder after its power check (power/instances.tsv, activity/activity.tcl,
layout/final.v, report.json) and the flow's stage netlists of the same level, and prints tables in
reStructuredText. Usage:
  power_breakdown.py --level fmtrx_eq|fmtrx --signoff DIR --stages BUILD/LEVEL [--period 7.5]

Registers keep their RTL names, so their unit comes from the name. A cell with a generated name takes the
unit that most of the registers and memories reached from its output, through other generated cells,
belong to; a cell that reaches none takes the unit of its first named driver. The power of a register is
split into its clock pin's share and the rest by a least-squares fit over the level's registers of one cell
type: power = a * clock share + b * data toggles per cycle + c. Every line of the instance table must
parse and every instance must fall into a class, or the script fails.
"""
import argparse
import collections
import json
import re
import sys

UNITS = {
    "fmtrx_eq": [
        ("tap memories", r"u_taps_(re|im)\.u_macro$"),
        ("Farrow interpolator", r"u_farrow\."),
        ("timing error detector", r"u_derotator\.(ted_|previous_)"),
        ("derotator", r"u_derotator\."),
        ("slicer and error", r"u_taps\.(decision_|error_|sym_)"),
        ("tap update", r"u_taps\.(u_update_|delta_|write_)"),
        ("equalizer and decision feedback", r"u_taps\."),
        ("input buffer", r"u_buffer\."),
        ("control and input registers", r"(u_control\.|[^.]*$)"),
    ],
    "fmtrx": [
        ("partitions (own runs)", r"u_eq[0-3]$"),
        ("filter bank MAC array", r"u_filter_bank\.u_mac_array\."),
        ("sample store", r"u_filter_bank\.u_sample_store\."),
        ("tap store", r"u_filter_bank\.u_tap_store\."),
        ("DFT", r"u_filter_bank\.u_dft\."),
        ("output stage", r"u_filter_bank\.u_output_stage\."),
        ("filter bank control", r"u_filter_bank\."),
        ("timing loop", r"(u_timing_loop\.|u_ted_land)"),
        ("merge", r"(u_symbol_merge\.|u_sym_land)"),
        ("partition port stages", r"(u_fwd_|u_ret_)"),
        ("ring", r"(u_ring|ring_)"),
        ("clock and reset", r"(u_clock_mux\.|u_reset|reset_|u_core_reset|u_ring_reset)"),
        ("control", r"(u_core_ctrl\.|u_ctrl|[^.]*$)"),
    ],
}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "SO"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk_core", "GATE_N"}
REPAIR = ("rebuffer", "fanout", "load", "max", "split", "wire", "remap", "input", "output")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    cells, pins = {}, {}
    text = open(path).read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(name)
        cells[name] = cell
        pins[name] = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
    if not cells:
        sys.exit(f"power_breakdown: no instance read in {path}")
    return cells, pins


def instance_names(path):
    names = set()
    for _, name, _ in INSTANCE.findall(open(path).read()):
        names.add(clean(name))
    return names


def is_output(cell, pin):
    return pin in OUTPUTS or "DOUT" in pin or (cell.startswith("fmtrx_eq") and pin in OUTPUT_PORTS)


OUTPUT_PORTS = set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=UNITS)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--period", type=float, default=7.5)
    args = parser.parse_args()
    frequency = 1e9 / args.period

    # SIGN-OFF TABLE
    power = {}
    with open(f"{args.signoff}/power/instances.tsv") as table:
        header = table.readline().split()
        if header[:2] != ["instance", "cell"]:
            sys.exit("power_breakdown: instances.tsv has no header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: unparsed line {line!r}")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
    activity = {}
    for line in open(f"{args.signoff}/activity/activity.tcl"):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit("power_breakdown: no activity read")

    # NETLIST
    global OUTPUT_PORTS
    OUTPUT_PORTS = {"clear_busy", "ted_valid", "ted_sum", "eq_sym_valid", "eq_sym_index", "eq_sym_i", "eq_sym_q",
                    "scan_out"}
    cells, pins = read_netlist(f"{args.signoff}/layout/final.v")
    # Fill, taps and diodes are physical only and draw nothing, so the netlist leaves them out.
    missing = {name for name in set(power) - set(cells) if power[name][4] > 0}
    for name in set(power) - set(cells):
        if name not in missing:
            del power[name]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances of the power table not in the netlist, "
                 f"such as {sorted(missing)[:3]}")
    drivers, loads = {}, collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if is_output(cells[name], base) or is_output(cells[name], pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def sequential(cell):
        return bool(re.search(r"sdfrbp|dfrbp|dlh|dll|sdf|RM_IHPSG13|fmtrx_eq", cell))

    # CLOCK NETWORK
    # Every cell on a path from a clock pin back to a port or a register output, through buffers, inverters,
    # gates and the clock mux.
    clock_cells = set()
    frontier = [net for name, connections in pins.items() for pin, net in connections.items()
                if pin in CLOCK_PINS and sequential(cells[name]) or pin == "CLK" and "slgcp" in cells[name]]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or sequential(cells[driver]) and "slgcp" not in cells[driver]:
            continue
        clock_cells.add(driver)
        for pin, source in pins[driver].items():
            if not is_output(cells[driver], pin) and pin not in ("GATE", "SCE", "S", "VDD", "VSS"):
                frontier.append(source)

    # RESET NETWORK
    # Buffers and the test bypass multiplexers on the way back from every asynchronous reset pin.
    reset_cells = set()
    frontier = [net for name, connections in pins.items() for pin, net in connections.items() if pin == "RESET_B"]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or not re.match(r"sg13g2_(buf|inv|mux2)", cells[driver]):
            continue
        reset_cells.add(driver)
        for pin, source in pins[driver].items():
            if pin in ("A", "A0", "A1"):
                frontier.append(source)

    # STAGE OF EACH CELL
    stage_order = [stage for stage in ("place", "tree", "shift", "route", "eco", "eco_shift", "final")]
    first_stage = {}
    for stage in stage_order:
        try:
            names = instance_names(f"{args.stages}/{stage}.v")
        except FileNotFoundError:
            continue
        for name in names:
            first_stage.setdefault(name, stage)
    if not first_stage:
        sys.exit(f"power_breakdown: no stage netlist in {args.stages}")

    # CLASSES
    def cell_class(name, cell):
        if cell.startswith("RM_IHPSG13"):
            return "memories"
        if cell.startswith("fmtrx_eq"):
            return "partitions (own runs)"
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or cell.startswith("sg13g2_antenna"):
            return "fill, decap and diodes"
        if name.startswith("spare_"):
            return "spare cells"
        if "slgcp" in cell or "lgcp" in cell:
            return "clock gates"
        if name in clock_cells:
            return "clock tree cells"
        if name in reset_cells:
            return "reset tree cells"
        if sequential(cell):
            return "registers"
        leaf = name.split(".")[-1]
        if re.match(r"sg13g2_(buf|inv|dlygate|dlyb)", cell):
            if leaf.startswith("hold"):
                return f"hold buffers, {first_stage.get(name, 'final')}"
            if leaf.startswith(REPAIR):
                return f"repair buffers, {first_stage.get(name, 'final')}"
        if cell.startswith("sg13g2_tie"):
            return "tie cells"
        return "other logic"

    # UNITS
    rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[args.level]]

    def named_unit(name):
        if re.match(r"_\d+_$", name.split(".")[-1]) and "." not in name:
            return None
        for unit, rule in rules:
            if rule.search(name):
                return unit
        return None

    generated = re.compile(r"^(_\d+_|rebuffer\d+|fanout\d+|load_slew\d+|max_cap\d+|split\d+|wire\d+|remap\d+|"
                           r"input\d+|output\d+|hold\d+|clkbuf_.*|clkload\d+|gated_.*|gate_.*|net\d+|tap_.*|"
                           r"tree_.*|delay_.*|spare_.*|FILLER_.*|TAP_.*|PHY_.*|ANTENNA.*|.*_tie\w*)$")
    unit_of = {}
    for name, cell in cells.items():
        if generated.match(name) or name.startswith("spare_"):
            continue
        unit = named_unit(name)
        if unit:
            unit_of[name] = unit

    def reach(name):
        votes = collections.Counter()
        stack = [name]
        visited = {name}
        while stack and len(visited) < 4000:
            current = stack.pop()
            for pin, net in pins[current].items():
                if not is_output(cells[current], re.sub(r"\[\d+\]$", "", pin)):
                    continue
                for load, _ in loads.get(net, []):
                    if load in visited:
                        continue
                    visited.add(load)
                    if load in unit_of:
                        votes[unit_of[load]] += 1
                    else:
                        stack.append(load)
        return votes

    for name in cells:
        if name in unit_of:
            continue
        votes = reach(name)
        if not votes:
            for pin, net in pins[name].items():
                driver = drivers.get(net)
                if driver in unit_of:
                    votes[unit_of[driver]] += 1
        unit_of[name] = votes.most_common(1)[0][0] if votes else "unattributed"

    # REGISTER CLOCK PINS
    fits = {}
    samples = collections.defaultdict(list)
    for name, (cell, *_, total) in power.items():
        if sequential(cell) and not cell.startswith(("RM_", "fmtrx_eq")):
            clock = activity.get(f"{name}.CLK", (0, 0))[0] / 2 / frequency
            data = activity.get(f"{name}.Q", activity.get(f"{name}.Q_N", (0, 0)))[0] / frequency
            samples[cell].append((clock, data, total))
    for cell, rows in samples.items():
        if len(rows) < 20:
            continue
        import numpy
        matrix = numpy.array([[clock, data, 1.0] for clock, data, _ in rows])
        target = numpy.array([total for *_, total in rows])
        fits[cell] = numpy.linalg.lstsq(matrix, target, rcond=None)[0]

    by_class = collections.Counter()
    by_unit = collections.Counter()
    by_unit_class = collections.Counter()
    counts = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = cell_class(name, cell)
        unit = unit_of.get(name, "unattributed")
        if kind == "registers" and cell in fits:
            clock = activity.get(f"{name}.CLK", (0, 0))[0] / 2 / frequency
            share = min(total, max(0.0, fits[cell][0] * clock))
            by_class["register clock pins"] += share
            by_unit_class[(unit, "register clock pins")] += share
            total_rest = total - share
            by_class["registers"] += total_rest
            by_unit_class[(unit, "registers")] += total_rest
        else:
            by_class[kind] += total
            by_unit_class[(unit, kind)] += total
        by_unit[unit] += total
        counts[kind] += 1

    # TABLES
    total = sum(by_class.values())
    print(f"Level {args.level}: {total * 1e3:.2f} mW from the instance table, sign-off's power_mw "
          f"{figures['power_mw']:.2f} mW (clock {figures['clock_power_mw']:.2f}, sequential "
          f"{figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, macro "
          f"{figures['macro_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.3f} mW)\n")
    print(".. list-table:: By cell class\n   :header-rows: 1\n\n   * - class\n     - cells\n     - mW\n     - share")
    for kind, value in sorted(by_class.items(), key=lambda item: -item[1]):
        cells_text = counts.get(kind, counts.get("registers", 0) if kind == "register clock pins" else 0)
        print(f"   * - {kind}\n     - {cells_text:,}\n     - {value * 1e3:.2f}\n     - {100 * value / total:.1f}%")
    print("\n.. list-table:: By unit\n   :header-rows: 1\n\n   * - unit\n     - mW\n     - share\n"
          "     - registers with clock pins\n     - clock tree and gates\n     - repair and hold buffers")
    for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        registers = by_unit_class[(unit, "registers")] + by_unit_class[(unit, "register clock pins")]
        clock = by_unit_class[(unit, "clock tree cells")] + by_unit_class[(unit, "clock gates")]
        buffers = sum(v for (u, k), v in by_unit_class.items() if u == unit and "buffers" in k)
        print(f"   * - {unit}\n     - {value * 1e3:.2f}\n     - {100 * value / total:.1f}%\n"
              f"     - {registers * 1e3:.2f}\n     - {clock * 1e3:.2f}\n     - {buffers * 1e3:.2f}")
    print("\nRegister fits (power in uW = a * clock share + b * data toggles per cycle + c):")
    for cell, (a, b, c) in sorted(fits.items()):
        print(f"  {cell}: a {a * 1e6:.2f}, b {b * 1e6:.2f}, c {c * 1e6:.3f} over {len(samples[cell])} registers")
    if by_unit.get("unattributed"):
        print(f"\nUnattributed: {by_unit['unattributed'] * 1e3:.3f} mW")

    # MEMORIES
    print("\nMemory accesses per cycle (enable duty, registered enables):")
    for name, (cell, *_, total) in sorted(power.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        parts = []
        for port in ("A", "B"):
            for enable, label in (("REN", "reads"), ("WEN", "writes")):
                duty = activity.get(f"{name}.{port}_{enable}")
                if duty and duty[1] > 0:
                    parts.append(f"{port} {label} {duty[1]:.3f}")
            if f"{name}.{port}_MEN" not in activity and port == "A":
                duty = activity.get(f"{name}.A_MEN") or activity.get(f"{name}.MEN")
        single = [f"{label} {activity[f'{name}.{pin}'][1]:.3f}" for pin, label in
                  (("A_REN", "reads"), ("A_WEN", "writes")) if f"{name}.{pin}" in activity and cell.find("1P") > 0]
        text = ", ".join(single if single else parts)
        print(f"  {name} ({cell}): {total * 1e3:.2f} mW, {text}")

    # REGISTER GROUPS
    print("\nRegister groups (clock: share of cycles with a clock edge; data: toggles per cycle of the busiest bit"
          " and of all bits):")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, *_, total) in power.items():
        if cell_class(name, cell) != "registers":
            continue
        group = re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name))
        entry = groups[group]
        entry[0] += 1
        entry[1] += total
        entry[2] = max(entry[2], activity.get(f"{name}.CLK", (0, 0))[0] / 2 / frequency)
        data = activity.get(f"{name}.Q", activity.get(f"{name}.Q_N", (0, 0)))[0] / frequency
        entry[3] = max(entry[3], data)
        entry[4] += data
    for group, (number, value, clock, busiest, every) in sorted(groups.items(), key=lambda item: -item[1][1])[:40]:
        print(f"  {value * 1e3:6.3f} mW {number:5d} flops clock {clock:.2f} data {busiest:.3f} / {every:.2f}  {group}")


if __name__ == "__main__":
    main()
