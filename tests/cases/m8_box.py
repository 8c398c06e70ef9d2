import sys

import klayout.db as db

# One cell with an M8 box and a V7 cut, placed twice under the top cell, so each layer holds two shapes through the
# hierarchy, and a label on M8. The numbers are those of the ASAP7 layer map.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pme")
strap = layout.create_cell("strap")
strap.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 2000, 200))
strap.shapes(layout.layer(75, 0)).insert(db.Box(0, 0, 200, 200))
top.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 10000, 200))
top.shapes(layout.layer(80, 2)).insert(db.Text("VDD", db.Trans(1000, 100)))
for x in (0, 5000):
    top.insert(db.CellInstArray(strap.cell_index(), db.Trans(x, 0)))
layout.write(sys.argv[1])
print(f"m8_box: wrote {sys.argv[1]}")
