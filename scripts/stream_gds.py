# GDS of the routed block: the DEF's wires and vias with the layouts of its cells
#
#   klayout -zz -r scripts/stream_gds.py -rd tech=KIT/asap7.lyt -rd def=FINAL.def \
#     -rd gds="CELLS.gds ..." -rd allow_empty=REGEX -rd top_layer=M7 -rd out=BLOCK.gds
#
# Cells are kept as instances. The run fails on a cell with no layout, unless
# its name matches allow_empty, and on any shape above the top metal, since
# the block has nothing above M7.
#
# The kit ships no layout for the SRAM, so its cell stays empty, as in the
# kit's own flow. An abstract drawn from its LEF was tried and left the LEF's
# pins 24 nm from its supply bars, under the deck's 40 nm M4 spacing.

import re

import klayout.db as db

tech_file = globals()["tech"]
def_file = globals()["def"]
gds_files = globals()["gds"].split()
allow_empty = re.compile(globals().get("allow_empty", "") or "^$")
top_layer = globals()["top_layer"]
out_file = globals()["out"]

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# Placement blockages and regions have no layer in the kit's map, and would
# otherwise land on a layer of KLayout's choosing
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# Wires, vias, pins and cell outlines from the DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("stream_gds: %s from %s" % (top.name, def_file))

# The DEF reader fills each cell with its LEF pins. They are cleared, and the
# layouts of the cells take their place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Every placed cell has a layout
used = set()
for cell_index in top.each_child_cell():
    used.add(cell_index)
empty = [layout.cell(index).name for index in used
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
         and not allow_empty.fullmatch(layout.cell(index).name)]
if empty:
    raise RuntimeError("stream_gds: %d cells without a layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# Cells that the DEF does not place, read from the libraries, are dropped
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

# Nothing above the top metal. A via layer Vn lies above Mn.
with open(tech_file) as handle:
    map_text = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", handle.read(), re.S).group(1)
top_metal = int(re.search(r"(\d+)$", top_layer).group(1))
above = set()
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", map_text):
    level = re.match(r"([MV])(\d+)(\.|$)", name)
    if name.startswith("Pad") or (level and int(level.group(2)) > top_metal) \
            or (level and level.group(1) == "V" and int(level.group(2)) == top_metal):
        above.add(int(number))
shapes_above = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer in above:
        shapes_above += sum(1 for _ in top.begin_shapes_rec(index))
if shapes_above:
    raise RuntimeError("stream_gds: %d shapes above %s" % (shapes_above, top_layer))

# No time stamps, so that the same layout streams to the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print("stream_gds: %s, %d cells, nothing above %s" % (out_file, len(list(layout.each_cell())), top_layer))
