#!/usr/bin/env python3
import argparse

import klayout.db as db

DAMAGED_LAYERS = {"poly": (66, 20), "met5": (72, 20)}
SQUARE = 1000  # database units, 1 um

parser = argparse.ArgumentParser()
parser.add_argument("gds_in")
parser.add_argument("gds_out")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds_in)
top = layout.top_cell()

# One square per layer near the lower left corner of the die, where the base layout has nothing
# on either layer, so that each square is a difference of its own.
corner = top.bbox().p1
square = db.Box(corner.x + 2 * SQUARE, corner.y + 2 * SQUARE, corner.x + 3 * SQUARE, corner.y + 3 * SQUARE)
for name, (number, datatype) in DAMAGED_LAYERS.items():
    layer = layout.layer(number, datatype)
    if not db.RecursiveShapeIterator(layout, top, layer, square, True).at_end():
        raise SystemExit(f"{name} already has shapes at {square}")
    top.shapes(layer).insert(square)
    print(f"{name}: square {square} added to {top.name}")

layout.write(args.gds_out)
