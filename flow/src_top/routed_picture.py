#!/usr/bin/env python3
"""Picture of the routed top, drawn by KLayout: routed_picture.py DEF PNG LEF..."""
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
# M4 to M7 only: the cells and M1 to M3 are too dense to read at this size.
# The slices show as the empty blocks that the top's M7 crosses.
SHOWN = {"M4", "M5", "M6", "M7"}

def_path, png, *lefs = sys.argv[1:]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_regions = False

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(".")[0].split(" ")[0].split("/")[0]
    if name not in SHOWN:
        layer.visible = False
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = round(WIDTH * box.height() / box.width())
view.save_image(png, WIDTH, height)
print(f"routed_picture: {WIDTH} x {height} pixels in {png}")
