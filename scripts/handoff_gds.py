#!/usr/bin/env python3
"""Checks the hand-off GDS: top cell, outline against the DEF's die, seal ring and fill."""

import argparse
import re
import sys

import klayout.db as db

# Layer numbers of the kit's layer table (sg13g2.lyp)
SEAL_RING = ("EdgeSeal", 39, 0)
SEAL_BOUNDARY = ("EdgeSeal.boundary", 39, 4)
# The ring lies in the band between the die edge and the bond pads.
SEAL_BAND_UM = 70.0
FILL = [
    ("Activ", 1, 22), ("GatPoly", 5, 22), ("Metal1", 8, 22), ("Metal2", 10, 22), ("Metal3", 30, 22),
    ("Metal4", 50, 22), ("Metal5", 67, 22), ("TopMetal1", 126, 22), ("TopMetal2", 134, 22),
]
TOLERANCE_UM = 0.001


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def def_die(path):
    """Die of the DEF in um, read from its header."""
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(values) != 4:
                    break
                return [value / units for value in values]
            elif line.startswith("COMPONENTS"):
                break
    fail(f"{path} gives no units or die area before its components")


def shape_count(layout, layer):
    """Shapes on a layer in every cell, counted once a cell rather than once a placement."""
    index = layout.find_layer(layer[1], layer[2])
    if index is None:
        return 0, db.DBox()
    count = 0
    for cell in layout.each_cell():
        count += cell.shapes(index).size()
    return count, layout.top_cell().dbbox_per_layer(index)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, whose die the GDS must match")
    parser.add_argument("--top", default="tarawa_abc")
    args = parser.parse_args()

    die = def_die(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        fail(f"top cells {[cell.name for cell in tops]}, {args.top} alone expected")
    box = tops[0].dbbox()
    print(f"gds: top {tops[0].name}, {box.width():.1f} x {box.height():.1f} um, die of the DEF"
          f" {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
    errors = []
    outline = (box.left, box.bottom, box.right, box.top)
    if any(abs(got - want) > TOLERANCE_UM for got, want in zip(outline, die)):
        errors.append(f"the GDS spans {outline}, the DEF's die is {tuple(die)}")

    count, seal = shape_count(layout, SEAL_RING)
    margins = [seal.left - die[0], seal.bottom - die[1], die[2] - seal.right, die[3] - seal.top]
    place = f", {min(margins):.1f} to {max(margins):.1f} um inside the die edge" if count else ""
    print(f"seal ring ({SEAL_RING[0]} {SEAL_RING[1]}/{SEAL_RING[2]}): {count} shapes{place}")
    if count == 0 or not all(0 <= margin <= SEAL_BAND_UM for margin in margins):
        errors.append(f"no seal ring within {SEAL_BAND_UM:g} um of every die edge")
    count, boundary = shape_count(layout, SEAL_BOUNDARY)
    edges = (boundary.left, boundary.bottom, boundary.right, boundary.top)
    if count == 0 or any(abs(got - want) > TOLERANCE_UM for got, want in zip(edges, die)):
        errors.append(f"the seal ring's boundary ({SEAL_BOUNDARY[1]}/{SEAL_BOUNDARY[2]}) is not the die")

    for name, layer, datatype in FILL:
        count, _ = shape_count(layout, (name, layer, datatype))
        print(f"fill {name} {layer}/{datatype}: {count} shapes")
        if count == 0:
            errors.append(f"no {name} fill")

    for error in errors:
        print(f"  {error}")
    if errors:
        fail(f"{len(errors)} faults in {args.gds}")
    print("PASS hand-off GDS: outline of the die, seal ring and fill")


if __name__ == "__main__":
    main()
