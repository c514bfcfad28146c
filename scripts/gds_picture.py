"""Draw a routed block's GDS as a small PNG: the routing metals in solid colours."""
import sys

import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# gds layer of each routing metal and its colour, lowest first
METALS = [
    ("M2", 20, 0x4a90d9),
    ("M3", 30, 0x2ca02c),
    ("M4", 40, 0xd62728),
    ("M5", 50, 0x9467bd),
    ("M6", 60, 0xff7f0e),
    ("M7", 70, 0x17becf),
]

view = lay.LayoutView()
index = view.load_layout(gds, True)
view.clear_layers()
for name, layer, colour in METALS:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
