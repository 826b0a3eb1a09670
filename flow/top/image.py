# ----------------------------------------------------------------------------
# image.py : layout picture from the placed design's outlines
# ----------------------------------------------------------------------------

import pya

# Variables from klayout -rd: shapes (file from image.tcl), out, width
style = {
    "die":             (0x404040, 0xffffff, 1),
    "scu_tile":        (0x3a5a8c, 0xc9d6ea, 0),
    "fakeram_256x128": (0x7a5c1e, 0xe3cf9a, 0),
    "keepout":         (0x909090, 0xd8d8d8, 5),
    "physical":        (0xb8b8b8, 0xb8b8b8, 0),
    "cell":            (0x5a7fb5, 0x5a7fb5, 0),
    "sponge":          (0xc8501e, 0xc8501e, 0),
    "control":         (0x2e8b57, 0x2e8b57, 0),
    "join":            (0x8b3a8b, 0x8b3a8b, 0),
    "frame":           (0x202020, 0x202020, 1),
}
order = ["die", "keepout", "scu_tile", "fakeram_256x128", "physical", "cell", "control", "join", "sponge", "frame"]

layout = pya.Layout()
top = layout.create_cell("picture")
layers = {}
with open(shapes) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "dbu":
            layout.dbu = 1.0 / float(fields[1])
            continue
        kind = fields[0] if fields[0] in style else "cell"
        if kind not in layers:
            layers[kind] = layout.layer(pya.LayerInfo(order.index(kind) + 1, 0, kind))
        box = pya.Box(*[int(value) for value in fields[1:5]])
        if kind in ("frame", "die"):
            line = int(0.6 / layout.dbu)
            points = [box.p1, pya.Point(box.left, box.top), box.p2, pya.Point(box.right, box.bottom), box.p1]
            top.shapes(layers[kind]).insert(pya.Path(points, line))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind in order:
    if kind not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{order.index(kind) + 1}/0@{index + 1}"
    node.frame_color, node.fill_color, node.dither_pattern = style[kind]
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
size = int(width)
box = top.dbbox()
view.save_image(out, size, int(size * box.height() / box.width()))
