#!/usr/bin/env python3
"""Placed layout of the top as a PNG, drawn by KLayout: layout_picture.py DEF PNG LEF...

The slices are drawn as grey blocks with their names, and the top's cells in
one colour for each unit, so that the stations and the repair buffers in the
channels can be told apart.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
from pictures import macro_sizes  # noqa: E402


WIDTH = 1600

# unit colours, by instance name prefix; the first match wins
UNITS = [
    ("u_input.", 0x2060D0),
    ("u_station", 0x20A040),
    ("u_output.", 0xD03030),
    ("u_feedback.", 0xB040B0),
    ("u_", 0xE09020),
]
BUFFER_COLOUR = 0x909090
SLICE_COLOUR = 0xC8C8C8
OUTLINE_COLOUR = 0x000000
SKIPPED = ("TAPCELL", "FILLER", "DECAP")




def components(def_path):
    units = 1000
    die = None
    found = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.search(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    found.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, found


def_path, png, *lefs = sys.argv[1:]
sizes = macro_sizes(lefs)
die, found = components(def_path)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("src_top")
colours = [OUTLINE_COLOUR, SLICE_COLOUR, BUFFER_COLOUR] + [colour for _, colour in UNITS]
layers = {colour: layout.layer(index, 0) for index, colour in enumerate(colours)}
text_layer = layout.layer(len(colours), 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


top.shapes(layers[OUTLINE_COLOUR]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                                    db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                                    db.DPoint(die[0], die[1])], 0.6))
for name, master, x, y, orient in found:
    if master.startswith(SKIPPED) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master == "src_slice":
        top.shapes(layers[SLICE_COLOUR]).insert(box(x, y, x + width, y + height))
        top.shapes(text_layer).insert(db.DText(name, db.DTrans(x + width / 2 - 18, y + height / 2 - 4)))
        continue
    colour = BUFFER_COLOUR
    for prefix, unit_colour in UNITS:
        if name.startswith(prefix):
            colour = unit_colour
            break
    top.shapes(layers[colour]).insert(box(x, y, x + width, y + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "9")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for colour in colours:
    node = lay.LayerPropertiesNode()
    node.source = f"{colours.index(colour)}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = f"{len(colours)}/0@1"
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(box(*die))
height = round(WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png, WIDTH, height)
print(f"layout_picture: {WIDTH} x {height} pixels in {png}")
