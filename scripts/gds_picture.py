import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
print(f"{picture}: {os.path.getsize(picture)} bytes")
