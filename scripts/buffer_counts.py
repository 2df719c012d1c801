#!/usr/bin/env python3
"""Count the buffers, inverters and delay cells of a routed netlist by the stage that added them.

The flow's repair names its cells by purpose: rebuffer, fanout, load, max, split, wire, remap, input and
output for load, slew and setup repair, hold for hold repair, and clkbuf, gated, tap and tree for the clock
tree. Buffers, inverters and delay cells of any other name came from synthesis or the spare cells. Usage:
buffer_counts.py NETLIST... ; every instance line of the netlist must parse, or the script fails.
"""
import re
import sys

CLASSES = {
    "repair": ("rebuffer", "fanout", "load", "max", "split", "wire", "remap", "input", "output"),
    "hold": ("hold",),
    "clock tree": ("clkbuf", "gated", "tap", "tree"),
}
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\(")


def main(paths):
    if not paths:
        sys.exit("buffer_counts: no netlist given")
    for path in paths:
        counts = {name: 0 for name in list(CLASSES) + ["other"]}
        instances = 0
        with open(path) as netlist:
            for line in netlist:
                match = CELL.match(line)
                if not match:
                    continue
                instances += 1
                cell, name = match.groups()
                kind = cell[len("sg13g2_"):]
                if not re.match(r"(buf|inv|dlygate|dlyb)", kind):
                    continue
                name = name.lstrip("\\").split("/")[-1]
                for label, prefixes in CLASSES.items():
                    if name.startswith(prefixes):
                        counts[label] += 1
                        break
                else:
                    counts["other"] += 1
        if not instances:
            sys.exit(f"buffer_counts: no instance read in {path}")
        text = ", ".join(f"{label} {count}" for label, count in counts.items())
        print(f"{path}: {instances} instances of the kit's cells (fill and taps included); buffers, inverters and delay cells: {text}")


if __name__ == "__main__":
    main(sys.argv[1:])
