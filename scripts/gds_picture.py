"""Draw a routed block's GDS as a small PNG, with the kit's layer colours."""
import sys

import klayout.lay as lay

gds, png, width, layer_properties = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.save_image(png, width, height)
