#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SPARE = re.compile(r"^\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
FLOP = re.compile(r"^spare_flop_(\d+)$")
FLOP_TIE = re.compile(r"^spare_flop_(\d+)_(low|high)$")
GATE = re.compile(r"^spare_(\d+)_")


def read_def(path):
    cells = {}
    fences = {}
    units = None
    section = None
    group = None
    with open(path) as def_file:
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("GROUPS"):
                section = "groups"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = SPARE.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x), int(y))
            elif section == "groups":
                words = line.replace(";", " ").split()
                if words and words[0] == "-":
                    group = words[1]
                    words = words[2:]
                if "+" in words:
                    words = words[:words.index("+")]
                for word in words:
                    if word.startswith("spare_"):
                        fences[word] = group
    if units is None:
        sys.exit(f"spare list: no UNITS line in {path}")
    return cells, fences, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flops", required=True, help="the place stage's spare_flops.txt")
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock-names", default="", help="driver=name pairs, comma separated")
    args = parser.parse_args()

    clock_names = dict(pair.split("=", 1) for pair in args.clock_names.split(",") if pair)
    cells, fences, units = read_def(args.def_path)
    flop_clock = {}
    with open(args.flops) as flop_file:
        for line in flop_file:
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                sys.exit(f"spare list: unparsed line in {args.flops}: {line.strip()}")
            flop_clock[words[0]] = clock_names.get(words[2], words[2])

    flops = sorted(name for name in cells if FLOP.match(name))
    missing = sorted(set(flop_clock) - set(flops))
    if missing:
        sys.exit(f"spare list: {len(missing)} spare flops of the place stage are not in the final DEF, such as {missing[0]}")
    if not flops:
        sys.exit("spare list: no spare flop in the final DEF")

    print("level,name,cell,group,fence,clock,x_um,y_um")
    counts = collections.Counter()
    for name in sorted(cells, key=lambda n: (not n.startswith("spare_flop_"), [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])):
        master, x, y = cells[name]
        fence = fences.get(name, "core")
        if FLOP.match(name):
            group = "flop"
            clock = flop_clock.get(name)
            if clock is None:
                sys.exit(f"spare list: {name} is not in {args.flops}")
        elif FLOP_TIE.match(name):
            group = "flop " + FLOP_TIE.match(name).group(1)
            clock = "-"
        else:
            match = GATE.match(name)
            if not match:
                sys.exit(f"spare list: unparsed spare name {name}")
            group = match.group(1)
            clock = "-"
        counts[(fence, clock, master)] += 1
        print(f"{args.level},{name},{master},{group},{fence},{clock},{x / units:.2f},{y / units:.2f}")
    for (fence, clock, master), count in sorted(counts.items()):
        print(f"# {fence} {clock} {master} {count}", file=sys.stderr)


if __name__ == "__main__":
    main()
