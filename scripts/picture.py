"""Render a DEF with its LEF views to a small PNG (klayout, no display needed)."""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lefs = sys.argv[4:]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK (201/0)"
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    height = int(width * view.box().height() / max(1, view.box().width()))
    view.save_image(png_file, width, max(height, 1))


main()
