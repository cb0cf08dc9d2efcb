# Picture of the placed top level
import klayout.db as db
import klayout.lay as lay

styles = {
    "die": ("#ffffff", "#000000", 1),
    "vdd": ("#f4c8c8", "#f4c8c8", 0),
    "vss": ("#c8d4f4", "#c8d4f4", 0),
    "notch": ("#d0d0d0", "#808080", 0),
    "partition": ("#806000", "#806000", 1),
    "cell": ("#208040", "#208040", 0),
    "reserve": ("#ff8000", "#ff8000", 0),
    "port": ("#c00000", "#c00000", 0),
}

# Read the boxes, one layer per kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("zfb_top")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
with open(shapes) as lines:
    for line in lines:
        kind, *values = line.split()
        x1, y1, x2, y2 = (float(value) for value in values)
        if kind == "port":
            x1, y1, x2, y2 = x1 - 0.8, y1 - 0.8, x2 + 0.8, y2 + 0.8
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

# Draw the kinds in order, solid, on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "zfb_top"
for kind, (fill, frame, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.transparent = False
    properties.width = 2 if kind == "partition" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
print("Wrote", picture)
