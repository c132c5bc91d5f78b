"""Two small GDS files for the mask XOR's self-test: the second has one more M1 shape (19/0) and one
more M2 shape (20/0) than the first."""
import sys

import klayout.db as db

for path, extra in ((sys.argv[1], False), (sys.argv[2], True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('top')
    cell = layout.create_cell('leaf')
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 18, 200))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(1000, 0))))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 500, 18))
    if extra:
        top.shapes(layout.layer(19, 0)).insert(db.Box(2000, 0, 2018, 200))
        top.shapes(layout.layer(20, 0)).insert(db.Box(0, 100, 500, 118))
    layout.write(path)
