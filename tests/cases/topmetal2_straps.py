import sys

import klayout.db as db

# TopMetal2 strap pairs beside a wide strap: 3 um apart over 100 um breaks TM2.bR, while
# 6 um apart, or 3 um apart over only 40 um, does not; a pin shape is on 134/2 too
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_straps")
metal = layout.layer(134, 0)
pin = layout.layer(134, 2)
lower = layout.layer(126, 0)


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


box(metal, 0, 0, 10, 100)
box(metal, 13, 0, 16, 100)
box(metal, 30, 0, 40, 100)
box(metal, 46, 0, 49, 100)
box(metal, 60, 0, 70, 100)
box(metal, 73, 30, 76, 70)
box(pin, 0, 0, 10, 10)
box(lower, 0, 0, 80, 100)
layout.write(sys.argv[1])
