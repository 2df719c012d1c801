#!/usr/bin/env python3

import argparse
import re
import tomllib

import klayout.db as db

# BAD INPUTS
# Two layouts of the top's outline: one with a Metal3 square and a cell inside the PLL keep-out, one with a
# TopMetal2 square in front of the first strap end fed at the west edge. And a copy of the top's LEF whose
# Metal2 obstruction is a strip, not the whole outline.
parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--corridor-gds", required=True)
parser.add_argument("--bad-lef", required=True)
arguments = parser.parse_args()

text = open(arguments.lef).read()
width, height = (float(value) for value in re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups())


def outline():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.cell)
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, width, height).to_itype(layout.dbu))
    return layout, top


layout, top = outline()
top.shapes(layout.layer(30, 0)).insert(db.DBox(200, 200, 201, 201).to_itype(layout.dbu))
cell = layout.create_cell("keepout_bad_cell")
cell.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 4, 4).to_itype(layout.dbu))
cell.shapes(layout.layer(8, 0)).insert(db.DBox(1, 1, 3, 3).to_itype(layout.dbu))
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(300, 100))))
layout.write(arguments.gds)

with open(arguments.power, "rb") as file:
    sources = tomllib.load(file)["power"]["sources"]
west = min((point for listed in sources.values() for point in listed if point[0] == "TopMetal2"),
           key=lambda point: point[1])
layout, top = outline()
top.shapes(layout.layer(134, 0)).insert(db.DBox(4, west[2] - 1, 6, west[2] + 1).to_itype(layout.dbu))
layout.write(arguments.corridor_gds)

obstruction = re.search(r"(LAYER Metal2 ;\s*\n\s*RECT\s+)[^;]*;", text)
bad = text[:obstruction.start()] + obstruction.group(1) + f"0 0 {width:g} 100 ;" + text[obstruction.end():]
open(arguments.bad_lef, "w").write(bad)
