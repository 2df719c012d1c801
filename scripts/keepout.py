#!/usr/bin/env python3

import argparse
import re
import sys

# The top cell's outline is drawn on the boundary layer, which covers the keep-out like the rest of the die.
BOUNDARY_LAYERS = {(189, 4), (189, 0)}


def fail(text):
    sys.exit(f"keepout: {text} FAIL")


# OUTLINE
def outline(lef_path, cell):
    text = open(lef_path).read()
    match = re.search(rf"^MACRO {re.escape(cell)}\b(.*?)^END {re.escape(cell)}\b", text, re.S | re.M)
    if not match:
        fail(f"{lef_path} has no macro {cell}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(1), re.M)
    if not size:
        fail(f"{lef_path} gives no SIZE for {cell}")
    return float(size.group(1)), float(size.group(2))


def keepout(def_path):
    """The keep-out's side in um and the layers it blocks: the blockages at the die's origin in the routed DEF."""
    units, layers, placement, inside = None, {}, None, False
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(LAYER (\S+)|PLACEMENT)\s+RECT\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
                if match and match.group(3) == match.group(4):
                    if match.group(2):
                        layers[match.group(2)] = int(match.group(3))
                    else:
                        placement = int(match.group(3))
    if units is None or placement is None:
        fail(f"{def_path} has no square placement blockage at the origin")
    blocked = sorted(layer for layer, edge in layers.items() if edge == placement)
    return placement / units, blocked


# STRAP ENDS
# The chip joins the block's TopMetal2 straps at the ends that the IR analysis feeds, across the gap between
# each end and the die's edge or the keep-out. Those gaps are opened in the LEF as corridors.
TOP_LAYERS = {133, 134}
REACH_UM = 20.0


def straps(def_path):
    """(net, width, y, west end, east end) of each TopMetal2 strap in the routed DEF, in um."""
    text = open(def_path).read()
    start = text.find("\nSPECIALNETS")
    if start < 0:
        fail(f"{def_path} has no SPECIALNETS")
    found = []
    for net in re.split(r"\n\s*- ", text[start:text.index("END SPECIALNETS", start)])[1:]:
        name = net.split()[0]
        for match in re.finditer(r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", net):
            size, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            if y2 not in ("*", y1):
                fail(f"{def_path}: an upright TopMetal2 strap in {name}")
            found.append((name, int(size) / 1000, int(y1) / 1000, int(x1) / 1000, int(x2) / 1000))
    return found


def corridors(def_path, power_path, width, opening):
    """(x0, y0, x1, y1) in um of the gap in front of each fed strap end."""
    import tomllib

    with open(power_path, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    points = [(net, point[1], point[2]) for net, listed in sources.items() for point in listed
              if point[0] == "TopMetal2"]
    if not points:
        fail(f"{power_path} feeds no TopMetal2 point")
    found, listed = [], straps(def_path)
    for net, x, y in points:
        match = None
        for name, size, strap_y, west, east in listed:
            half = size / 2
            if name != net or abs(strap_y - y) > 0.005:
                continue
            if abs(west + half - x) <= 0.005:
                if west <= REACH_UM:
                    match = (0.0, strap_y - half, west, strap_y + half)
                elif 0 <= west - opening <= REACH_UM and strap_y + half <= opening:
                    match = (opening, strap_y - half, west, strap_y + half)
            elif abs(east - half - x) <= 0.005 and width - east <= REACH_UM:
                match = (east, strap_y - half, width, strap_y + half)
        if match is None:
            fail(f"{power_path}: the feed point {net} {x} {y} is no strap end that the chip can reach")
        found.append(match)
    return found


# GDS CHECK
def check(arguments):
    import klayout.db as db

    keep, _ = keepout(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.cell}")
    box = db.DBox(0, 0, keep, keep).to_itype(layout.dbu)
    boundary = [index for index in layout.layer_indexes()
                if (layout.get_info(index).layer, layout.get_info(index).datatype) in BOUNDARY_LAYERS]

    # The top's own shapes: wires, vias, pins and supply.
    wires = []
    for index in layout.layer_indexes():
        if index in boundary:
            continue
        count = sum(1 for _ in top.shapes(index).each_overlapping(box))
        if count:
            info = layout.get_info(index)
            wires.append(f"{info.layer}/{info.datatype} ({count} shapes)")

    # Cells, memories and partitions, by their boundary. A cell outside may overhang into the keep-out with its
    # wells and implants, which narrows the square that the LEF can leave open.
    cells, free = [], box.right
    for instance in top.each_overlapping_inst(box):
        outline = None
        for index in boundary:
            shapes = db.Region(instance.cell.begin_shapes_rec(index))
            if not shapes.is_empty():
                outline = shapes.bbox().transformed(instance.cplx_trans)
                break
        if outline is None or outline.overlaps(box):
            cells.append(instance.cell.name)
        free = min(free, max(instance.bbox().left, instance.bbox().bottom))
    label = f"{arguments.cell} keep-out 0 0 {keep:.3f} {keep:.3f} um"
    if wires or cells:
        print(f"keepout: {label}, top shapes on {', '.join(wires) or 'no layer'}, "
              f"{len(cells)} cells inside {' '.join(sorted(set(cells))[:5])} FAIL")
        sys.exit(1)
    free = free * layout.dbu
    print(f"keepout: {label}, no wire and no cell inside; cells at its edge overhang by {keep - free:.3f} um")

    # The corridors in front of the fed strap ends, on TopMetal2 and the via below it.
    top_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in TOP_LAYERS]
    gaps = corridors(arguments.def_file, arguments.power, top.bbox().width() * layout.dbu, free)
    blocked = []
    for x0, y0, x1, y1 in gaps:
        gap = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
        if not db.RecursiveShapeIterator(layout, top, top_layers, gap, True).at_end():
            blocked.append(f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}")
    if blocked:
        print(f"keepout: {len(blocked)} of {len(gaps)} strap corridors hold TopMetal2 or TopVia2, "
              f"first {blocked[0]} FAIL")
        sys.exit(1)
    print(f"keepout: {len(gaps)} strap corridors free of TopMetal2 and TopVia2")
    print(f"keepout: free square {free:.3f} um on every layer PASS")


# LEF
def grid(tech_path):
    match = re.search(r"^\s*MANUFACTURINGGRID\s+([0-9.]+)\s*;", open(tech_path).read(), re.M)
    if not match:
        fail(f"{tech_path} gives no MANUFACTURINGGRID")
    return float(match.group(1))


def bands(width, height, keep, gaps):
    """Rectangles that cover the outline less the keep-out square and the corridors, band by band in y."""
    holes = [(0.0, 0.0, keep, keep)] + list(gaps)
    edges = sorted({0.0, height} | {y for hole in holes for y in (hole[1], hole[3]) if 0 < y < height})
    rows = []
    for y0, y1 in zip(edges, edges[1:]):
        cuts = sorted((x0, x1) for x0, b0, x1, b1 in holes if b0 < y1 and b1 > y0)
        spans, x = [], 0.0
        for x0, x1 in cuts:
            if x0 > x:
                spans.append((x, x0))
            x = max(x, x1)
        if x < width:
            spans.append((x, width))
        if rows and rows[-1][2] == spans and rows[-1][1] == y0:
            rows[-1][1] = y1
        else:
            rows.append([y0, y1, spans])
    return [(round(x0, 4), round(y0, 4), round(x1, 4), round(y1, 4)) for y0, y1, spans in rows for x0, x1 in spans]


def lef(arguments):
    width, height = outline(arguments.lef, arguments.cell)
    # The opening stays on the manufacturing grid and inside the keep-out.
    step = grid(arguments.tech_lef)
    keep, blocked = keepout(arguments.def_file)
    found = re.search(r"^keepout: free square ([0-9.]+) um on every layer PASS$", open(arguments.check).read(), re.M)
    if not found:
        fail(f"{arguments.check} gives no free square that passed")
    keep = float(f"{int(min(keep, float(found.group(1))) / step + 1e-9) * step:.6f}")
    whole = re.compile(rf"^(\s*)RECT\s+0(\.0+)?\s+0(\.0+)?\s+{re.escape(f'{width:g}')}\s+{re.escape(f'{height:g}')}\s*;\s*$")
    out, inside, layer, opened = [], False, None, []
    for line in open(arguments.lef):
        stripped = line.strip()
        if stripped == "OBS":
            inside = True
            # The footprint, for the chip's placer: the outline less the keep-out.
            indent = line[:len(line) - len(line.lstrip())]
            out += [line, f"{indent}  LAYER OVERLAP ;\n", f"{indent}   RECT  {keep:g} 0 {width:g} {height:g} ;\n",
                    f"{indent}   RECT  0 {keep:g} {keep:g} {height:g} ;\n"]
            continue
        elif inside and stripped == "END":
            inside = False
        elif inside and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        elif inside and stripped.startswith("RECT"):
            match = whole.match(line.rstrip("\n"))
            if layer not in blocked:
                fail(f"{arguments.def_file} does not block {layer} over the keep-out")
            if not match:
                fail(f"{arguments.lef}: an obstruction on {layer} that is not the whole outline: {stripped}")
            indent = match.group(1)
            if layer == "TopMetal2":
                gaps = corridors(arguments.def_file, arguments.power, width, keep)
                for x0, y0, x1, y1 in bands(width, height, keep, gaps):
                    out.append(f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n")
            else:
                out.append(f"{indent}RECT  {keep:g} 0 {width:g} {height:g} ;\n")
                out.append(f"{indent}RECT  0 {keep:g} {keep:g} {height:g} ;\n")
            opened.append(layer)
            continue
        out.append(line)
    if not opened:
        fail(f"{arguments.lef} has no obstruction to open")
    with open(arguments.output, "w") as file:
        file.writelines(out)
    print(f"keepout: {arguments.cell} LEF open over 0 0 {keep:g} {keep:g} um on {' '.join(opened)}, footprint on OVERLAP, "
          f"{len(corridors(arguments.def_file, arguments.power, width, keep))} strap corridors open on TopMetal2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "lef"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--output")
    parser.add_argument("--tech-lef")
    parser.add_argument("--check")
    parser.add_argument("--power", required=True)
    arguments = parser.parse_args()
    if arguments.mode == "check":
        if not arguments.gds:
            fail("check needs --gds")
        check(arguments)
    else:
        if not arguments.output or not arguments.tech_lef or not arguments.check:
            fail("lef needs --output, --tech-lef and --check")
        lef(arguments)


if __name__ == "__main__":
    main()
