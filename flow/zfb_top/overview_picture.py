# Overview picture of the routed top
import klayout.db as db
import klayout.lay as lay

# Read the shapes
records = []
with open(shapes) as lines:
    for line in lines:
        kind, *words = line.split()
        records.append((kind, words[:-4], db.DBox(*(float(word) for word in words[-4:]))))
die = next(box for kind, names, box in records if kind == "die")
macro_areas = {names[1]: box.area() for kind, names, box in records if kind == "macro"}
macro_masters = sorted(macro_areas, key=macro_areas.get, reverse=True)
print(f"overview: {len(records)} shapes, macros {', '.join(macro_masters)}")

# Sizes in microns, for a picture of about 900 by 620 pixels, where a micron is about 1.65 pixels
wire_width = 2.4
buffer_size = 4.6
pin_size = 4.0
line_pitch = 9.0
legend_pitch = 10.0
margin = 5.0

# Layers from the bottom up: fill, frame, dither pattern (0 solid, 1 hollow, 5 hatched), frame width
styles = {
    "notch": (0xdcdcdc, 0x909090, 5, 1),
    "partition": (0xf5edd9, 0x7a5a10, 0, 2),
    "cell": (0xa8dca8, 0xa8dca8, 0, 0),
    "macro0": (0x3f6fb0, 0x1f3f70, 0, 1),
    "macro1": (0x9a4fb0, 0x5a2070, 0, 1),
    "outline": (0x000000, 0x000000, 1, 2),
    "wire": (0xd01818, 0xd01818, 0, 0),
    "buffer": (0x600000, 0x000000, 0, 1),
    "pin": (0xffa000, 0x000000, 0, 1),
    "text": (0x000000, 0x000000, 0, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("overview")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
regions = {kind: db.Region() for kind in styles}


def insert_box(kind, box):
    regions[kind].insert(box.to_itype(layout.dbu))


# Grow a box about its center to at least a size in each direction
def grow(box, size_x, size_y):
    center = box.center()
    half_x = max(box.width(), size_x) / 2
    half_y = max(box.height(), size_y) / 2
    return db.DBox(center.x - half_x, center.y - half_y, center.x + half_x, center.y + half_y)


# Place a text on a point, centered unless aligned otherwise
# Texts are drawn in the viewer's fixed bitmap font, so their size is in pixels whatever the scale.
def label(text, point, halign=db.HAlign.HAlignCenter):
    text = db.DText(text, db.DTrans(db.DVector(point.x, point.y)))
    text.halign = halign
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(text)


# Outline of the L and the notch
outline = db.Region(die.to_itype(layout.dbu))
for kind, names, box in records:
    if kind == "notch":
        outline -= db.Region(box.to_itype(layout.dbu))
        insert_box("notch", box)
        label("notch", db.DPoint(box.center().x, box.center().y + line_pitch / 2))
        label("(noise-reduction block)", db.DPoint(box.center().x, box.center().y - line_pitch / 2))
regions["outline"].insert(outline)

# Partitions, macros and own cells
partitions = {}
macro_bounds = {}
for kind, names, box in records:
    if kind == "partition":
        partitions[names[0]] = (names[1], box)
        insert_box("partition", box)
    elif kind == "macro":
        insert_box(f"macro{macro_masters.index(names[1])}", box)
        macro_bounds[names[0]] = macro_bounds.get(names[0], db.DBox()) + box
    elif kind == "cell":
        insert_box("cell", box)

# Label each partition in the widest strip that its macros leave free
for name, (master, box) in partitions.items():
    macros = macro_bounds.get(name, db.DBox())
    strips = [box]
    if not macros.empty():
        strips = [
            db.DBox(box.left, box.bottom, box.right, macros.bottom),
            db.DBox(box.left, macros.top, box.right, box.top),
            db.DBox(box.left, box.bottom, macros.left, box.top),
            db.DBox(macros.right, box.bottom, box.right, box.top),
        ]
    center = max(strips, key=lambda strip: min(strip.width(), strip.height())).center()
    label(name, db.DPoint(center.x, center.y + line_pitch / 2))
    label(master, db.DPoint(center.x, center.y - line_pitch / 2))

# Clock tree: wires widened to be seen, buffers and partition clock pins as squares
for kind, names, box in records:
    if kind == "wire":
        insert_box("wire", grow(box, wire_width, wire_width))
    elif kind == "line":
        path = db.DPath([db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.top)], wire_width)
        regions["wire"].insert(path.to_itype(layout.dbu))
    elif kind == "buffer":
        insert_box("buffer", grow(box, buffer_size, buffer_size))
    elif kind == "pin":
        insert_box("pin", grow(box, pin_size, pin_size))
    elif kind == "port":
        label(names[0], db.DPoint(die.left - margin, box.center().y), db.HAlign.HAlignRight)

# Legend below the die, four entries a row
entries = [("partition", "partition"), ("cell", "top standard cells"), ("wire", "clock H-tree"),
           ("buffer", "H-tree and tap buffer"), ("pin", "partition clock pin"), ("notch", "notch")]
entries[1:1] = [(f"macro{index}", master) for index, master in enumerate(macro_masters)]
columns = 4
swatch = 2 * buffer_size
for number, (kind, text) in enumerate(entries):
    x = die.left + (number % columns) * die.width() / columns
    y = die.bottom - margin - legend_pitch * (number // columns + 0.5)
    sample = db.DBox(x, y - buffer_size / 2, x + swatch, y + buffer_size / 2)
    if kind == "wire":
        sample = grow(db.DBox(x, y, x + swatch, y), 0, wire_width)
    elif kind in ("buffer", "pin"):
        sample = grow(db.DBox(x + swatch / 2, y, x + swatch / 2, y), buffer_size, buffer_size)
    insert_box(kind, sample)
    label(text, db.DPoint(x + swatch + margin, y), db.HAlign.HAlignLeft)
rows = (len(entries) + columns - 1) // columns
picture_box = db.DBox(die.left - 4 * margin, die.bottom - margin - legend_pitch * rows - margin / 2,
                      die.right + margin, die.top + margin)

# Draw the layers in order on white
for kind, region in regions.items():
    top.shapes(layers[kind]).insert(region.merged())
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "overview"
for kind, (fill, frame, pattern, frame_width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.transparent = False
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save with three times oversampling, which also picks the viewer's larger bold font
view.save_image_with_options(picture, int(width), int(height), 0, 3, 0, picture_box, False)
print(f"overview: {width} x {height} pixels for {picture_box.width():.1f} x {picture_box.height():.1f} um, "
      f"wrote {picture}")
