#!/usr/bin/env python3
"""Mask list of a metal-only release against the GDS of the release before it."""

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Front-end layers by their names in the kit's layer map. The threshold-voltage
# layers and SDT are numbered above M1, so a class taken by number would let a
# swap to another flavour through. Layers of neither class (cell outline, die
# area, text, SRAM marker) make no mask, but must not change either.
FRONT_END = ["well", "P_SUB", "fin", "Active", "Nselect", "Pselect", "Gate", "Dummy", "GCut",
             "SDT", "LVT", "SLVT", "SRAMVT", "LIG", "LISD", "V0"]
METAL = re.compile(r"[MV][1-9]")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
TILE_UM = 20.0


def read_layer_map(path):
    """Layer/datatype pairs of a .lyp file, and the name of each layer number."""
    entries = set()
    names = collections.defaultdict(set)
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            entries.add((int(source.group(1)), int(source.group(2))))
        label = re.match(r"\s*(\d+)\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
        if label:
            words = label.group(2).split()
            if len(words) > 1 and words[-1].lower() in PURPOSES:
                words = words[:-1]
            names[int(label.group(1))].add(" ".join(words))
    return entries, names


def read_kit_layer_map(path):
    """Names of each layer number in the kit's own layer map (name, purpose, layer, datatype)."""
    names = collections.defaultdict(set)
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) >= 4 and words[2].isdigit() and words[3].isdigit():
            names[int(words[2])].add(words[0])
    return names


def layer_class(name):
    if name in FRONT_END:
        return "front-end"
    return "metal" if METAL.fullmatch(name) else "other"


class XorArea(db.TileOutputReceiver):
    """Sums the XOR area of one layer over the tiles, with its bounding box."""

    def __init__(self):
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        if not region.is_empty():
            self.area += region.area()
            self.box += region.bbox()


def xor_layers(previous, new, layers, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = previous.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    script = []
    for number, key in enumerate(layers):
        for tag, layout in (("previous", previous), ("new", new)):
            index = layout.find_layer(*key)
            if index is None:
                processor.input(f"{tag}{number}", db.Region())
            else:
                processor.input(f"{tag}{number}", layout.top_cell().begin_shapes_rec(index))
        results[key] = XorArea()
        processor.output(f"xor{number}", results[key])
        script.append(f"_output(xor{number}, (previous{number} ^ new{number}) & _tile)")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")
    return results


def instances(layout, metal_indexes):
    """Top cell instances as text, leaving out vias: cells drawn on metal layers only."""
    wiring = {}
    listed = collections.Counter()
    vias = 0
    for inst in layout.top_cell().each_inst():
        cell = inst.cell
        if cell.cell_index() not in wiring:
            drawn = [index for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()]
            wiring[cell.cell_index()] = bool(drawn) and all(index in metal_indexes for index in drawn)
        if wiring[cell.cell_index()]:
            vias += 1
            continue
        code, magnification, where = str(inst.dcplx_trans).split()
        text = f"{cell.name} at {where} {code}"
        if magnification != "*1":
            text += f" {magnification}"
        if inst.is_regular_array():
            text += f" array {inst.na} x {inst.nb} by {inst.da} and {inst.db}"
        listed[text] += 1
    return listed, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--previous", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--kit-layer-map", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    failures = 0

    # Layer classes from the layer map
    entries, names = read_layer_map(arguments.layer_map)
    print(f"layer map: {arguments.layer_map}")
    for number in sorted(names):
        if len(names[number]) > 1:
            print(f"FAIL layer map: layer {number} has the names {', '.join(sorted(names[number]))}")
            failures += 1
    name_of = {number: sorted(layer_names)[0] for number, layer_names in names.items()}

    # The kit's own layer map names every process layer; the platform's
    # properties add the layers that the flow writes beside them (die area)
    kit_names = read_kit_layer_map(arguments.kit_layer_map)
    print(f"kit layer map: {arguments.kit_layer_map}")
    if not kit_names:
        print("FAIL kit layer map: no layer read")
        failures += 1
    for number, layer_names in sorted(kit_names.items()):
        if len(layer_names) > 1:
            print(f"FAIL kit layer map: layer {number} has the names {', '.join(sorted(layer_names))}")
            failures += 1
        kit_name = sorted(layer_names)[0]
        if number in name_of and name_of[number] != kit_name:
            print(f"FAIL layer map: layer {number} is {name_of[number]} in the platform's, {kit_name} in the kit's")
            failures += 1
        name_of[number] = kit_name
    print(f"named by the platform alone: {', '.join(f'{name_of[n]} {n}' for n in sorted(name_of) if n not in kit_names) or 'none'}")
    missing = [name for name in FRONT_END if name not in name_of.values()]
    if missing:
        print(f"FAIL layer map: no layer named {', '.join(missing)}")
        failures += 1
    for group, rule in (("front-end", "must not change"), ("metal", "may change"), ("other", "must not change")):
        members = [f"{name} {number}" for number, name in sorted(name_of.items()) if layer_class(name) == group]
        print(f"{group} layers ({rule}): {', '.join(members)}")

    # Both layouts
    layouts = {}
    for tag in ("previous", "new"):
        layout = db.Layout()
        layout.read(getattr(arguments, tag))
        layouts[tag] = layout
        print(f"{tag}: {getattr(arguments, tag)}, top cell {layout.top_cell().name}")
    previous, new = layouts["previous"], layouts["new"]
    if previous.dbu != new.dbu:
        print(f"FAIL database unit: {previous.dbu} against {new.dbu}")
        return 1

    layers = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                     for layout in layouts.values() for index in layout.layer_indexes()})
    for tag, layout in layouts.items():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in entries or info.layer not in name_of:
                print(f"FAIL layer {info.layer}/{info.datatype}: in the {tag} GDS, not in the layer map")
                failures += 1

    # Flattened layout, layer by layer
    start = time.time()
    results = xor_layers(previous, new, layers, arguments.threads)
    print(f"XOR of {len(layers)} layers in {TILE_UM:g} um tiles on {arguments.threads} threads: "
          f"{time.time() - start:.0f} s (polygons only; texts make no mask)")
    changed = []
    for layer, datatype in layers:
        name = name_of.get(layer, "unknown")
        result = results[(layer, datatype)]
        if result.area == 0:
            print(f"ok   layer {layer}/{datatype} {name}: same")
            continue
        changed.append(f"{name} {layer}/{datatype}")
        where = f"XOR {result.area * previous.dbu ** 2:.4f} um2 within {result.box.to_dtype(previous.dbu)}"
        if layer_class(name) == "metal":
            print(f"ok   layer {layer}/{datatype} {name}: changed, {where}")
        else:
            print(f"FAIL layer {layer}/{datatype} {name}: {layer_class(name)} layer changed, {where}")
            failures += 1

    # Instances of the top cell
    lists = {}
    for tag, layout in layouts.items():
        metal_indexes = {index for index in layout.layer_indexes()
                         if layer_class(name_of.get(layout.get_info(index).layer, "")) == "metal"}
        lists[tag], vias = instances(layout, metal_indexes)
        print(f"instances in the {tag} GDS: {sum(lists[tag].values())}, and {vias} vias left out")
        if not lists[tag]:
            print(f"FAIL instances: none in the {tag} GDS")
            failures += 1
    only_previous = lists["previous"] - lists["new"]
    only_new = lists["new"] - lists["previous"]
    differ = sum(only_previous.values()) + sum(only_new.values())
    if differ:
        print(f"FAIL instances: {sum(only_previous.values())} in the previous GDS and "
              f"{sum(only_new.values())} in the new have no match in the other")
        for tag, extra in (("previous", only_previous), ("new", only_new)):
            for text in sorted(extra)[:5]:
                print(f"     only in {tag}: {text}")
        failures += 1
    else:
        print("ok   instances: same cells, places and orientations")

    print(f"changed layers: {', '.join(changed) if changed else 'none'}")
    print(f"MASKS {'PASS' if failures == 0 else 'FAIL'}: {len(changed)} of {len(layers)} layers changed, "
          f"{differ} instances without a match, {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
