#!/usr/bin/env python3

import argparse
import bisect
import re
import sys

SLEW = 0.1  # ns, input transition of every arc
LOAD = 0.01  # pF, output load of every arc

MODULE = re.compile(r"^\s*module\s+(\w+)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse_groups(text):
    """Liberty as nested lists: (name, arguments, attributes, children)."""
    stack = [("library_file", [], {}, [])]
    pending = []
    for token in tokens(text):
        if token == "{":
            name = pending[0] if pending else ""
            arguments = [item for item in pending[1:] if item not in "(),"]
            group = (name, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1][2][pending[0]] = pending[2].strip('"')
            elif len(pending) >= 2 and pending[1] == "(":
                stack[-1][2].setdefault(pending[0], []).append(
                    [item.strip('"') for item in pending[2:] if item not in "(),"])
            pending = []
        else:
            pending.append(token)
    return stack[0]


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def lookup(table):
    """Bilinear value of a delay table at SLEW and LOAD, extrapolated linearly at the edges."""
    attributes = table[2]
    values = [numbers(row) for row in attributes["values"][0]]
    first = numbers(attributes["index_1"][0][0]) if "index_1" in attributes else [0.0]
    second = numbers(attributes["index_2"][0][0]) if "index_2" in attributes else [0.0]

    def bracket(axis, point):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
        return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])

    row_low, row_high, row_weight = bracket(first, SLEW)
    column_low, column_high, column_weight = bracket(second, LOAD)
    if len(values) == 1 and len(first) > 1:
        values = [[value] for value in values[0]]

    def at(row, column):
        return values[row][column] if len(values[row]) > column else values[row][0]

    near = at(row_low, column_low) + column_weight * (at(row_low, column_high) - at(row_low, column_low))
    far = at(row_high, column_low) + column_weight * (at(row_high, column_high) - at(row_high, column_low))
    return near + row_weight * (far - near)


def arc_delays(library_text):
    """{cell: {(input, output): delay}} with rise and fall, and every condition of an arc, averaged."""
    library = parse_groups(library_text)[3][0]
    delays = {}
    for cell in library[3]:
        if cell[0] != "cell":
            continue
        arcs = {}
        pins = [group for group in cell[3] if group[0] in ("pin", "bus")]
        for pin in pins:
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                kind = timing[2].get("timing_type", "combinational")
                if any(word in kind for word in ("setup", "hold", "recovery", "removal", "width")):
                    continue
                tables = [group for group in timing[3] if group[0] in ("cell_rise", "cell_fall")]
                if not tables:
                    continue
                value = sum(lookup(table) for table in tables) / len(tables)
                for related in timing[2].get("related_pin", "").split():
                    arcs.setdefault((related, pin[1][0]), []).append(value)
        delays[cell[1][0]] = {arc: sum(values) / len(values) for arc, values in arcs.items()}
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", help="the kit's cell models")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output")
    parser.add_argument("--table", help="cell delays as text, for the record")
    parser.add_argument("--read-pin", help="print the slowest arc into this memory output pin and stop")
    arguments = parser.parse_args()

    with open(arguments.liberty) as handle:
        delays = arc_delays(handle.read())

    # MEMORY READ
    if arguments.read_pin:
        into = [value for arcs in delays.values() for (source, sink), value in arcs.items()
                if sink.split("[")[0] == arguments.read_pin]
        if not into:
            sys.exit(f"no arc into {arguments.read_pin}")
        print(f"{max(into):.3f}")
        return
    if not arguments.models or not arguments.output:
        sys.exit("--models and --output are needed")
    with open(arguments.models) as handle:
        models = handle.read()

    # ONE DELAY A CELL OUTPUT
    # The specify blocks go, with the delayed copies of the inputs that their timing checks drive, and the
    # primitive that drives each output takes the slowest Liberty arc into that output. A delay on the
    # primitive simulates far faster than the same delay as specify paths.
    table = []
    cells = []
    for block in re.split(r"(?=^module\s)", models, flags=re.M):
        name = MODULE.match(block)
        if not name:
            cells.append(block)
            continue
        cell = name.group(1)
        block = re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", block, flags=re.S | re.M)
        block = re.sub(r"^\s*wire\s+delayed_[^;]*;\n", "", block, flags=re.M)
        block = re.sub(r"\bdelayed_(\w+)", r"\1", block)
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]*);", block, flags=re.M):
            outputs.update(item.strip() for item in declaration.split(","))
        arcs = delays.get(cell, {})

        def delayed(match):
            primitive, target = match.group(2), match.group(3)
            if target not in outputs or primitive in ("module", "if", "ifnone"):
                return match.group(0)
            into = [value for (source, sink), value in arcs.items() if sink == target]
            if not into:
                return match.group(0)
            delay = max(into)
            table.append(f"{cell} {target} {delay:.3f}")
            return f"{match.group(1)}{primitive} #({delay:.3f}) ({target},"

        block = re.sub(r"^(\s*)(\w+)\s*\(\s*(\w+)\s*,", delayed, block, flags=re.M)
        cells.append(block)

    if not table:
        sys.exit("no cell output took a delay")
    with open(arguments.output, "w") as handle:
        handle.write("// Generated by scripts/band_switch_sim.py from the kit's cell models and "
                     f"{arguments.liberty.rsplit('/', 1)[-1]}.\n")
        handle.write("".join(cells))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(table) + "\n")
    print(f"{len(table)} cell outputs delayed")


if __name__ == "__main__":
    main()
