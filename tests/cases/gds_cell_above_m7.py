# Cell library with one M8 box in a placed cell, for the GDS merge's own test
#
#   klayout -zz -r tests/cases/gds_cell_above_m7.py -rd source=CELLS.gds -rd cell=NAME -rd out=BAD.gds

import klayout.db as db

layout = db.Layout()
layout.read(globals()["source"])
cell = layout.cell(globals()["cell"])
cell.shapes(layout.layer(80, 0)).insert(db.DBox(0.0, 0.0, 0.1, 0.1))
layout.write(globals()["out"])
