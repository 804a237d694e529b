# Two probes for the strict antenna check: one gate whose poly joins a small Metal1 pad (good.gds), and the same
# gate on a 200 x 20 um Metal1 plate with no diode (bad.gds). Written at run time, never committed.
import os
import sys

import klayout.db as db


def write(path, plate):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_probe")
    activ, poly, cont, metal1 = (layout.layer(n, 0) for n in (1, 5, 6, 8))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    box(activ, 0.0, 0.0, 1.0, 2.0)          # active area
    box(poly, 0.4, -0.5, 0.53, 3.0)         # gate poly across it, out onto the field
    box(poly, 0.2, 2.6, 0.73, 3.13)         # poly landing pad on the field
    box(cont, 0.375, 2.775, 0.535, 2.935)   # contact on the landing
    if plate:
        box(metal1, 0.2, 2.6, 200.2, 22.6)  # large Metal1 plate on the gate's net
    else:
        box(metal1, 0.3, 2.7, 0.65, 3.05)   # small Metal1 pad
    layout.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "good.gds"), plate=False)
write(os.path.join(out, "bad.gds"), plate=True)
print(f"wrote {out}/good.gds and {out}/bad.gds")
