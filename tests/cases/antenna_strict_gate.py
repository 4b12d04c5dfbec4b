"""Bad input for scripts/antenna_strict.sh: antenna_strict_gate.py OUT.gds

One gate (GatPoly over Activ, 0.13 um2) drives 300 um of Metal3 (60 um2, a ratio of about 460
against the limit of 200). Its protection diode, an n+ Activ of 1 um2, is joined to that Metal3
only through a Metal4 bridge. The kit's antenna deck credits the diode for the whole net and
passes it (the limit with a diode is 20,000); the stricter copy credits it only from Metal4 on and
must mark the gate at Metal3. Layers are the kit's GDS numbers that its antenna deck reads."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_strict_gate")
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (
    layout.layer(n, 0) for n in (1, 5, 6, 8, 19, 10, 29, 30, 49, 50))


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def stack(x, y, layers):
    """a contact or via column at (x, y): 0.16 um cuts, 0.6 um landing pads"""
    for layer in layers:
        if layer in (CONT, VIA1, VIA2, VIA3):
            box(layer, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
        else:
            box(layer, x - 0.3, y - 0.3, x + 0.3, y + 0.3)


# the transistor: Activ 2 x 1 um, GatPoly 0.13 um wide across it and up to a contacted pad
box(ACTIV, 0.0, 0.0, 2.0, 1.0)
box(GATPOLY, 0.935, -0.3, 1.065, 2.0)
box(GATPOLY, 0.7, 1.7, 1.3, 2.3)
stack(1.0, 2.0, [CONT, METAL1, VIA1, METAL2, VIA2, METAL3])
# the long Metal3 wire, 0.2 um wide, 300 um long
box(METAL3, 1.0, 1.9, 301.0, 2.1)
# the Metal4 bridge to a Metal3 stub, and down from the stub to the diode
stack(300.7, 2.0, [VIA3, METAL4])
box(METAL4, 300.4, 1.7, 304.6, 2.3)
stack(304.3, 2.0, [VIA3, METAL3, VIA2, METAL2, VIA1, METAL1, CONT])
box(ACTIV, 303.8, 1.5, 304.8, 2.5)
layout.write(sys.argv[1])
