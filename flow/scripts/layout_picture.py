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

# Routing layers only, solid, so that the wiring reads at this scale
shown = {20: "#4060ff", 30: "#30b030", 40: "#ff9020", 50: "#d02020", 60: "#a040c0", 70: "#20a0a0"}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    layer = props.source_layer
    props.visible = layer in shown and props.source_datatype == 0
    if props.visible:
        props.fill_color = int(shown[layer][1:], 16)
        props.frame_color = int(shown[layer][1:], 16)
        props.dither_pattern = 0
    view.set_layer_properties(node, props)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(output, width, height)
print(f"layout_picture: {output} {width}x{height} from {top.name}")
