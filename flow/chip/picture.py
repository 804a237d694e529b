import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# LAYOUT
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("dpp_chip")
styles = {
    "die": (0, 0x202020, 0x808080),
    "core": (1, 0x303030, 0x606060),
    "pad": (2, 0x4a6fa5, 0x9fc0ff),
    "lane": (3, 0x2e6b3a, 0x7fd48c),
    "sram": (4, 0x8a5a14, 0xf0b050),
    "cell": (5, 0xc03030, 0xc03030),
    "added": (6, 0xffe000, 0xffe000),
    "removed": (7, 0x000000, 0x00e0ff),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
view.clear_layers()
for kind, (number, fill, frame) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if kind == "removed" else 0
    node.width = 0 if kind == "cell" else 2 if kind in ("added", "removed") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
# PICTURE_WINDOW (x0 y0 x1 y1 in um) draws that part of the die alone
if os.environ.get("PICTURE_WINDOW"):
    view.zoom_box(db.DBox(*(float(value) for value in os.environ["PICTURE_WINDOW"].split())))
view.save_image(picture, 480, 820)
print(f"{picture}: {os.path.getsize(picture)} bytes")
