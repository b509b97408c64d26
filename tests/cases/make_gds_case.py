#!/usr/bin/env python3
"""Tiny GDS with one square on each of M1 to M7, and optional extra layers."""

import argparse

import klayout.db as db

# ASAP7 drawing layers M1 to M7 (GDS layer/datatype)
METALS = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)]

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--add", action="append", default=[], metavar="LAYER/DATATYPE")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("kloof_gds_case")
extra = [tuple(int(part) for part in text.split("/")) for text in arguments.add]
for step, (layer, datatype) in enumerate(METALS + extra):
    box = db.DBox(step * 2.0, 0.0, step * 2.0 + 1.0, 1.0)
    top.shapes(layout.layer(layer, datatype)).insert(box)
layout.write(arguments.output)
