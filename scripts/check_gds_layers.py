#!/usr/bin/env python3
"""Fails on any shape in a GDS above M7, or on a layer the kit's map lacks."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers of the cut stack: metals up to M7 and vias up to V6. Pad layers have
# no place in the block either.
TOP_METAL = 7
REQUIRED_FORBIDDEN = {"M8", "M9", "V7", "V8"}


def read_layer_map(path):
    """Layer number to layer names, from the display names of a .lyp file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        label = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)", label)
        if match:
            names.setdefault(int(match.group(1)), set()).add(match.group(3))
    return names


def above_top(name):
    match = re.fullmatch(r"([MV])(\d+)", name, re.IGNORECASE)
    if match:
        level = int(match.group(2))
        return level > TOP_METAL if match.group(1).upper() == "M" else level >= TOP_METAL
    return "PAD" in name.upper()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    arguments = parser.parse_args()

    names = read_layer_map(arguments.layer_map)
    forbidden = {number for number, layer_names in names.items() if any(above_top(name) for name in layer_names)}
    found = {name for number in forbidden for name in names[number]}
    missing = REQUIRED_FORBIDDEN - found
    if missing:
        print(f"FAIL layer map: {arguments.layer_map} has no layer {', '.join(sorted(missing))}")
        return 1
    print("layers above M7: " + ", ".join(
        f"{number} ({'/'.join(sorted(names[number]))})" for number in sorted(forbidden)))

    layout = db.Layout()
    layout.read(arguments.gds)

    failures = 0
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        example = None
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.size() > 0 and example is None:
                example = (cell.name, cell.dbbox_per_layer(index))
            count += shapes.size()
        if count == 0:
            continue
        total += count
        layer_name = "/".join(sorted(names.get(info.layer, {"unknown"})))
        where = f"{count} shapes, first in cell {example[0]} at {example[1]}"
        if info.layer in forbidden:
            print(f"FAIL {info.layer}/{info.datatype} {layer_name}: {where}")
            failures += 1
        elif info.layer not in names:
            print(f"FAIL {info.layer}/{info.datatype}: not in the kit's layer map, {where}")
            failures += 1
        else:
            print(f"ok   {info.layer}/{info.datatype} {layer_name}: {count} shapes")

    if total == 0:
        print(f"FAIL {arguments.gds}: no shapes")
        failures += 1
    print(f"GDS {'PASS' if failures == 0 else 'FAIL'}: {total} shapes, {failures} failures in {arguments.gds}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
