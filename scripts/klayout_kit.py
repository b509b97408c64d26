# Run-time KLayout technology and SRAM abstract for the GDS merge
#
#   klayout -zz -r scripts/klayout_kit.py -rd kit_dir=KIT -rd out_dir=OUT \
#     -rd lefs="TECH.lef CELLS.lef ... SRAM.lef" -rd macro_lef=SRAM.lef
#
# The technology copy names every LEF by its absolute path, so that a DEF
# streamed from any folder keeps its vias. The kit ships no layout for the
# SRAM, so its abstract is drawn from the LEF: the boundary and every pin on
# its metal, with the pin name on the pin datatype as the kit's cells have it.
# No obstruction is drawn.

import os
import re
import shutil
import xml.etree.ElementTree as ElementTree

import klayout.db as db

kit_dir = globals()["kit_dir"]
out_dir = globals()["out_dir"]
lef_paths = [os.path.abspath(path) for path in globals()["lefs"].split()]
macro_lef = os.path.abspath(globals()["macro_lef"])
os.makedirs(out_dir, exist_ok=True)

# Technology and layer properties
source_lyt = os.path.join(kit_dir, "KLayout", "asap7.lyt")
tree = ElementTree.parse(source_lyt)
root = tree.getroot()
root.find("base-path").text = os.path.abspath(out_dir)
lefdef = root.find("reader-options/lefdef")
for old in lefdef.findall("lef-files"):
    lefdef.remove(old)
for path in lef_paths:
    entry = ElementTree.SubElement(lefdef, "lef-files")
    entry.text = path
tree.write(os.path.join(out_dir, "asap7.lyt"), encoding="utf-8", xml_declaration=True)
shutil.copyfile(os.path.join(kit_dir, "KLayout", "asap7.lyp"), os.path.join(out_dir, "asap7.lyp"))
print("klayout_kit: asap7.lyt names %d LEF files" % len(lef_paths))

# GDS layer of each LEF layer name, from the technology's map
layer_map = lefdef.find("layer-map").text
layers = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
    layers[name] = (int(number), int(datatype))

# SRAM abstract
with open(macro_lef) as handle:
    text = handle.read()
macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
if not macro:
    raise RuntimeError("klayout_kit: no MACRO in %s" % macro_lef)
name, body = macro.group(1), macro.group(2)
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())

layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell(name)
boundary = layout.layer(*layers["BOUNDARY"])
cell.shapes(boundary).insert(db.DBox(0, 0, width, height))

pins = 0
for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
    layer_name = None
    for line in pin_body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer_name = words[1]
        elif words[:1] == ["RECT"]:
            box = db.DBox(*map(float, words[1:5]))
            metal = layout.layer(*layers[layer_name])
            pin_layer = layout.layer(*layers[layer_name + ".PIN"])
            cell.shapes(metal).insert(box)
            cell.shapes(pin_layer).insert(box)
            cell.shapes(pin_layer).insert(db.DText(pin, box.center().x, box.center().y))
    pins += 1

layout.write(os.path.join(out_dir, name + ".gds"))
print("klayout_kit: %s.gds with %d pins, %.3f x %.3f um" % (name, pins, width, height))
