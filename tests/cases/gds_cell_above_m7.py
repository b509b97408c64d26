# SRAM abstract with one M8 box, for the GDS merge's own test
#
#   klayout -zz -r tests/cases/gds_macro_above_m7.py -rd source=SRAM.gds -rd out=BAD.gds

import klayout.db as db

layout = db.Layout()
layout.read(globals()["source"])
cell = layout.top_cell()
cell.shapes(layout.layer(80, 0)).insert(db.DBox(1.0, 1.0, 2.0, 2.0))
layout.write(globals()["out"])
