import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# LAYOUT
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("dpp_lane")
styles = {
    "die": (0, 0x202020, 0x808080),
    "core": (1, 0x303030, 0x606060),
    "sram": (2, 0x8a5a14, 0xf0b050),
    "lane": (6, 0x000000, 0x9060ff),
    "cell": (3, 0x505050, 0x505050),
    "gated": (4, 0x30a0d0, 0x30a0d0),
    "gate": (5, 0xffe000, 0xffffff),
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
    node.dither_pattern = 0
    node.width = 1 if kind in ("die", "core", "sram", "lane", "gate") else 0
    if kind == "lane":
        node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width, height = (int(value) for value in os.environ.get("PICTURE_SIZE", "1000x640").split("x"))
view.save_image(picture, width, height)
print(f"{picture}: {os.path.getsize(picture)} bytes")
