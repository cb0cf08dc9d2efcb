# Layout picture of a placed partition

import os

import pya

platform = os.environ["PLATFORM_DIR"]
picture = os.environ["PICTURE"]

# Read the placed DEF with the kit's and the macros' LEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + os.environ["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
print(f"picture: {top.name} with {top.child_instances()} instances")

# Draw each instance, vias aside, as a box on a layer of its kind: other cells, scan flops, macros
kinds = {
    "cell": ("#9cbde6", 1000),
    "flop": ("#2e8b57", 1001),
    "macro": ("#404040", 1002),
}
layers = {kind: layout.layer(number, 0) for kind, (_, number) in kinds.items()}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith("SDFH"):
        kind = "flop"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(instance.bbox())
top.clear_insts()

# Show only those boxes, then save
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.clear_layers()
for kind, (color, number) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 400, 400)
print(f"picture: {picture}")
