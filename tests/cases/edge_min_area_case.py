"""Writes the bad input of the edge minimum-area check: a block whose 0.3 x 0.3 um
Metal3 stub at its south edge is under the kit's 0.144 um2, placed in a top.

klayout -b -r tests/cases/edge_min_area_case.py -rd out=GDS
"""

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
block = layout.create_cell("case_block")
for layer in (8, 10, 50, 67):
    block.shapes(layout.layer(layer, 0)).insert(db.Box(0, 5000, 40000, 20000))
metal3 = layout.layer(30, 0)
block.shapes(metal3).insert(db.Box(10000, 200, 10300, 500))
block.shapes(metal3).insert(db.Box(20000, 200, 30000, 400))
top = layout.create_cell("case_top")
top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Point(5000, 5000))))
layout.write(out)
