import sys

import klayout.db as db

# the same straps on TopMetal1 only, which the TopMetal2 check must pass
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal1_straps")
metal = layout.layer(126, 0)
for x0, x1 in ((0, 10), (13, 16), (30, 40), (46, 49)):
    top.shapes(metal).insert(db.DBox(x0, 0, x1, 100))
layout.write(sys.argv[1])
