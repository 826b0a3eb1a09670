# ----------------------------------------------------------------------------
# picture.py : layout picture of placed units
# ----------------------------------------------------------------------------

import pya

# Variables from klayout -rd: units (file from picture.tcl), out, width
style = {
    "die":         (0x404040, 0xffffff, 1),
    "physical":    (0xeeeeee, 0xeeeeee, 0),
    "other":       (0xd0d8e4, 0xd0d8e4, 0),
    "lane":        (0x5a7fb5, 0x5a7fb5, 0),
    "multiplier":  (0xc8501e, 0xc8501e, 0),
    "chain":       (0x2e8b57, 0x2e8b57, 0),
    "feedthrough": (0x8b3a8b, 0x8b3a8b, 0),
    "pin":         (0x000000, 0x000000, 0),
}
order = list(style)

layout = pya.Layout()
top = layout.create_cell("picture")
layers = {}
with open(units) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "dbu":
            layout.dbu = 1.0 / float(fields[1])
            continue
        kind = fields[0]
        if kind not in layers:
            layers[kind] = layout.layer(pya.LayerInfo(order.index(kind) + 1, 0, kind))
        box = pya.Box(*[int(value) for value in fields[1:5]])
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                                      pya.Point(box.right, box.bottom), box.p1],
                                                     int(0.3 / layout.dbu)))
        elif kind == "pin":
            top.shapes(layers[kind]).insert(box.enlarged(int(0.15 / layout.dbu)))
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
view.save_image(out, size, size)
