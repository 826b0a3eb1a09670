# ----------------------------------------------------------------------------
# gds_picture.py : picture of a routed level from its GDS
# ----------------------------------------------------------------------------

import pya

# Variables from klayout -rd: gds, layers (the platform's .lyp), out, width
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Signal and supply wires from M2 to M7, each layer in a solid colour; the
# cells and M1 hide the routing
colours = {20: 0x9fb8d8, 30: 0xe0a0a0, 40: 0x8cc08c, 50: 0xe8b060, 60: 0x9070b0, 70: 0x806040}
for layer in view.each_layer():
    number = int(layer.source.split("/")[0]) if layer.source[0].isdigit() else -1
    shown = number in colours and layer.source.startswith(f"{number}/0@")
    layer.visible = shown
    if shown:
        layer.fill_color = colours[number]
        layer.frame_color = colours[number]
        layer.dither_pattern = 0
        layer.transparent = False
height = int(int(width) * view.box().height() / view.box().width())
view.save_image(out, int(width), height)
