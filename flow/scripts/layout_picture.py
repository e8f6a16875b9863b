# ----------------------------------------------------------------------------
# layout_picture.py : PNG of a routed level from its GDS
# ----------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["INPUT"]
layers = os.environ["LAYERS"]
output = os.environ["OUTPUT"]
width = int(os.environ.get("WIDTH", "1200"))

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
height = max(1, int(width * box.height() / box.width()))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(output, width, height)
print(f"layout_picture: {output} {width}x{height} from {top.name}")
