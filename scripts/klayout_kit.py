# Run-time KLayout technology for the GDS merge
#
#   klayout -zz -r scripts/klayout_kit.py -rd kit_dir=KIT -rd out_dir=OUT \
#     -rd lefs="TECH.lef CELLS.lef ... SRAM.lef"
#
# The copy names every LEF by its absolute path, so that a DEF streamed from
# any folder keeps its vias.

import os
import shutil
import xml.etree.ElementTree as ElementTree

kit_dir = globals()["kit_dir"]
out_dir = globals()["out_dir"]
lef_paths = [os.path.abspath(path) for path in globals()["lefs"].split()]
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
