# Layout picture of a routed level, from its GDS: the layers named in SHOWN (M1 to M5 and their vias unless given),
# at PICTURE_WIDTH by PICTURE_HEIGHT pixels (PICTURE_SIZE square unless given)

import os

import pya

# Read the GDS with the kit's layer colors
layout = pya.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()
print(f"picture: {top.name}, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

# Show the routing layers and their vias above the cells, then save
view = pya.LayoutView()
view.load_layout(os.environ["GDS"], False)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 20
shown = set(os.environ.get("SHOWN", "M1 M2 M3 M4 M5 V1 V2 V3 V4").split())
colors = {"M1": 0x9e9e9e, "M2": 0x1f5fd0, "M3": 0xd03030, "M4": 0x2e9a3a, "M5": 0xe08a00, "M6": 0x8a3fc0,
          "M7": 0x10a0b0}
for layer in view.each_layer():
    words = layer.name.split()
    name = words[3] if len(words) >= 5 else ""
    layer.visible = name in shown and words[4] == "drawing"
    if layer.visible:
        # Solid fill in a strong color a metal, black vias, so that the wiring reads at a small size
        color = colors.get(name, 0x000000)
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 0
view.zoom_fit()
size = int(os.environ.get("PICTURE_SIZE", "480"))
width = int(os.environ.get("PICTURE_WIDTH", size))
height = int(os.environ.get("PICTURE_HEIGHT", size))
view.save_image(os.environ["PICTURE"], width, height)
print(f"picture: {os.environ['PICTURE']}")
