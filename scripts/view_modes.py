#!/usr/bin/env python3

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
TOLERANCE_NS = 0.001


def groups(path):
    """{(pin, related pin, timing type, table): {index point: number}} of every timing group of a view."""
    templates, template, found = {}, None, {}
    pin = related = kind = table = key = None
    values = []

    def store():
        if key and values:
            axes = templates.get(table_template, [])
            points = [()]
            for axis in axes:
                points = [point + (round(index, 4),) for point in points for index in axis]
            if len(points) != len(values):
                points = [(position,) for position in range(len(values))]
            found[key] = dict(zip(points, values))

    table_template = None
    for line in open(path):
        if match := re.match(r"\s*lu_table_template\((\w+)\)", line):
            template = match.group(1)
            templates[template] = []
        elif template and (match := re.match(r'\s*index_\d\("([^"]*)"\)', line)):
            templates[template].append([float(value) for value in NUMBER.findall(match.group(1))])
        elif match := re.match(r'\s*pin\("?([^")]+)"?\)', line):
            template = None
            pin = match.group(1)
        elif match := re.match(r'\s*related_pin : "([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type : (\w+)", line):
            kind = match.group(1)
        elif match := re.match(r"\s*(\w+)\((\w+)\) \{", line):
            template = None
            store()
            table, table_template, values = match.group(1), match.group(2), []
            key = (pin, related, kind, table) if pin and kind else None
        elif key and ("values(" in line or line.lstrip().startswith('"')):
            values.extend(float(value) for value in NUMBER.findall(line))
    store()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    arguments = parser.parse_args()
    failures = 0
    for corner in arguments.corners:
        reference = groups(f"{arguments.views}/{arguments.cell}_{corner}.lib")
        if not reference:
            print(f"view modes: {arguments.cell}_{corner}.lib has no timing groups FAIL")
            failures += 1
            continue
        for mode in arguments.modes:
            other = groups(f"{arguments.views}/{arguments.cell}_{mode}_{corner}.lib")
            label = f"view modes: {arguments.cell} {mode} against func_plc, {corner}"
            missing, extra = set(reference) - set(other), set(other) - set(reference)
            if missing or extra:
                print(f"{label}: {len(missing)} arcs missing, {len(extra)} extra, "
                      f"{sorted(missing | extra)[0]} FAIL")
                failures += 1
                continue
            worst, where, periods = 0.0, None, []
            # The writer drops index points that it finds redundant, so tables are compared where both have
            # a point, and a table with no point in common fails.
            for key, values in reference.items():
                if key[2] == "minimum_period":
                    periods.append((next(iter(values.values())), next(iter(other[key].values()))))
                    continue
                common = set(values) & set(other[key])
                if not common:
                    worst, where = float("inf"), key
                    break
                for point in common:
                    if abs(values[point] - other[key][point]) > worst:
                        worst, where = abs(values[point] - other[key][point]), key
            verdict = "PASS" if worst <= TOLERANCE_NS else "FAIL"
            failures += verdict == "FAIL"
            period = ", ".join(f"{low:.3f} / {high:.3f} ns" for low, high in sorted(set(periods))) or "none"
            place = f" ({where[0]} {where[2]})" if where else ""
            print(f"{label}: {len(reference)} arcs, largest difference {1000 * worst:.2f} ps{place}, "
                  f"minimum period func_plc / {mode} {period} {verdict}")
    print("VIEW MODES " + ("PASS" if not failures else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
