#!/usr/bin/env python3
"""One LVT logic cell of a copy of the GDS becomes its SLVT twin, in place."""

import argparse

import klayout.db as db

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SITE_WIDTH = 0.054

# The same instance can instead keep its cell and be mirrored on its origin
# (--edit mirror) or moved east by one site (--edit move), so that each part
# of the instance list is seen to fail on its own
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("slvt_cells", help="the kit's SLVT cell GDS")
parser.add_argument("target")
parser.add_argument("--edit", choices=["swap", "mirror", "move"], default="swap")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()
library = db.Layout()
library.read(arguments.slvt_cells)

# First LVT logic cell with a twin
for inst in top.each_inst():
    name = inst.cell.name
    twin_name = name[:-len("_L")] + "_SL"
    if name.endswith("_L") and not name.startswith(PHYSICAL_ONLY) and library.cell(twin_name):
        break
else:
    raise SystemExit("masks_slvt_swap: no LVT logic cell with an SLVT twin")
old = inst.dcplx_trans

if arguments.edit == "swap":
    # The twin's layout comes from the kit unless the GDS already holds it
    twin = layout.cell(twin_name)
    if twin is None:
        twin = layout.create_cell(twin_name)
        twin.copy_tree(library.cell(twin_name))
    inst.cell = twin
    print(f"masks_slvt_swap: {name} at {old} is now {twin_name}")
else:
    shift = db.DVector(SITE_WIDTH if arguments.edit == "move" else 0.0, 0.0)
    mirrored = old.is_mirror() != (arguments.edit == "mirror")
    inst.dcplx_trans = db.DCplxTrans(old.mag, old.angle, mirrored, old.disp + shift)
    print(f"masks_slvt_swap: {name} at {old} is now at {inst.dcplx_trans}")

layout.write(arguments.target)
