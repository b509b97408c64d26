#!/usr/bin/env python3
"""A 1 um square on SRAMVT in the keep-out of a copy of the GDS's top cell."""

import argparse

import klayout.db as db

# SRAMVT is numbered above M1, so a check that took the front-end layers by
# number would pass this copy. The block has no shape on it, so the layer is
# in the copy alone. With --layer 30/0 --via the square lands on M3 with a
# via on it, which is a metal-only change.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="110/0", metavar="LAYER/DATATYPE")
parser.add_argument("--via", action="store_true", help="place a via cell of that layer on the square")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()
layer = layout.layer(*(int(part) for part in arguments.layer.split("/")))

via = None
if arguments.via:
    vias = sorted(cell.name for cell in layout.each_cell()
                  if cell.name.startswith("VIA") and not cell.bbox_per_layer(layer).empty())
    if not vias:
        raise SystemExit(f"masks_frontend_shape: no via cell draws on {arguments.layer}")
    via = layout.cell(vias[0])

# Keep-out corner
# The square stands 5 um inside the north-east corner, where no layer that
# the edit draws on holds a shape, so that it changes the merged masks.
corner = top.dbbox()
square = db.DBox(corner.right - 6.0, corner.top - 6.0, corner.right - 5.0, corner.top - 5.0)
drawn = [index for index in layout.layer_indexes()
         if index == layer or (via and not via.bbox_per_layer(index).empty())]
for index in drawn:
    if not db.Region(top.begin_shapes_rec_touching(index, square.to_itype(layout.dbu))).is_empty():
        raise SystemExit(f"masks_frontend_shape: {layout.get_info(index)} already holds shapes at {square}")
top.shapes(layer).insert(square)
added = f"square {square} on {arguments.layer}"
if via:
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(square.center().x, square.center().y)))
    added += f" with {via.name} on it"

layout.write(arguments.target)
print(f"masks_frontend_shape: {added} in {top.name}")
