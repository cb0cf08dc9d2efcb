# Layout picture of a routed partition

import os

import pya

# Read the GDS with the kit's layer colors
layout = pya.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()
print(f"picture: {top.name}, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

# Show the routing layers M1 to M5 and their vias above the cells, then save
view = pya.LayoutView()
view.load_layout(os.environ["GDS"], False)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 20
shown = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
for layer in view.each_layer():
    words = layer.name.split()
    layer.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
view.zoom_fit()
size = int(os.environ.get("PICTURE_SIZE", "480"))
view.save_image(os.environ["PICTURE"], size, size)
print(f"picture: {os.environ['PICTURE']}")
