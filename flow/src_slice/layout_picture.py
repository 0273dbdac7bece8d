#!/usr/bin/env python3
"""Picture of the routed slice, drawn by KLayout: python3 layout_picture.py DEF PNG LEF..."""
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 900
# Upper layers only: M1 to M3 are too dense to read at this size.
SHOWN = {"M4", "M5", "M6"}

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
view.max_hier()
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(".")[0].split(" ")[0]
    if name.startswith("M") and name[1:2].isdigit() and name.split("/")[0] not in SHOWN:
        layer.visible = False
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = round(WIDTH * box.height() / box.width())
view.save_image(png, WIDTH, height)
print(f"layout_picture: {WIDTH} x {height} pixels in {png}")
