#!/usr/bin/env python3
"""Writes the order of a routed block's pins along its west and east edges, from south to north."""
import re
import sys

def main(def_path):
    with open(def_path) as file:
        text = file.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"pin_order: no DIEAREA in {def_path}")
    x_low, x_high = int(die.group(1)), int(die.group(3))
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    edges = {"west": [], "east": []}
    for entry in re.split(r"\n\s*- ", pins)[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if "+ SPECIAL" in entry or not place:
            continue
        # A pin is placed at its centre, half its length inside the edge.
        x, y = int(place.group(1)), int(place.group(2))
        if x - x_low <= 2000:
            edges["west"].append((y, name))
        elif x_high - x <= 2000:
            edges["east"].append((y, name))
    for edge in ("west", "east"):
        if not edges[edge]:
            raise SystemExit(f"pin_order: no pin on the {edge} edge of {def_path}")
        print(f"# {edge} edge, south to north: pin, y in um")
        for y, name in sorted(edges[edge]):
            print(f"{edge} {name} {y / 1000.0:.3f}")

main(sys.argv[1])
