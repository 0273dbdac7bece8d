#!/usr/bin/env python3
"""Routed top as a PNG, drawn by KLayout: routed_picture.py DEF PNG LEF..."""
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
from pictures import macro_sizes  # noqa: E402


WIDTH = 1800
OVERSAMPLING = 3

UNITS = {
    "u_input": 0x2CA02C,
    "u_output": 0xFF7F0E,
    "u_station0": 0x17BECF,
    "u_station1": 0x9467BD,
    "u_station2": 0x8C564B,
    "u_station3": 0xE377C2,
    "u_station4": 0xBCBD22,
    "u_station5": 0x0B6E78,
    "u_station6": 0x98DF8A,
    "u_station7": 0xC49C94,
    "u_registers": 0xF2C12E,
    "u_register_port": 0x7B4173,
    "u_register_access": 0xDBDB8D,
    "u_sequencer": 0x8C6D31,
    "u_weight": 0xFF9896,
    "u_feedback": 0xE7298A,
    "u_reset": 0x000000,
}
NEUTRAL = 0xA8A8A8
SLICE_FILL = 0xF0F0F0
SLICE_FRAME = 0x404040
STRAPS = {
    ("M7", "VDD"): 0xE06666, ("M8", "VDD"): 0xCC0000, ("M9", "VDD"): 0x990000,
    ("M7", "VSS"): 0x6D8FE0, ("M8", "VSS"): 0x1F4FD0, ("M9", "VSS"): 0x0A2A8A,
}
PINS = {"VDD": 0x800000, "VSS": 0x000080}

# Straps cover about two thirds of the die on M8 and M9, so they are drawn
# with a fill of one or two pixels in nine to let the cells show through.
STIPPLES = {"M7": 0, "M8": "*..\n...\n...", "M9": "*..\n...\n..*"}
SKIPPED = ("TAPCELL", "FILLER", "DECAP")
ORIENTS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}

# Nets with more pins than this (clock, reset, scan enable) say nothing
# about which unit a gate belongs to.
FANOUT_LIMIT = 32




def points(words):
    found = []
    x = y = None
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            x = x if words[index + 1] == "*" else int(words[index + 1])
            y = y if words[index + 2] == "*" else int(words[index + 2])
            found.append((x, y))
    return found


def read_def(path):
    units = 1000
    die = None
    cells = []
    nets = []
    straps = defaultdict(list)
    pins = []
    section = None
    net = None
    port = []
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END":
                section = None
                continue
            if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = head
                continue
            if head == "UNITS":
                units = int(words[3])
            elif head == "DIEAREA":
                die = [value / units for point in points(words) for value in point]

            elif section == "COMPONENTS" and head == "-":
                name, master = words[1].replace("\\", ""), words[2]
                if master.startswith(SKIPPED):
                    continue
                place = words.index("(")
                cells.append((name, master, int(words[place + 1]) / units,
                              int(words[place + 2]) / units, words[place + 4]))

            elif section == "PINS":
                if head == "-":
                    net = None
                    port = []
                if "NET" in words:
                    net = words[words.index("NET") + 1]
                if head == "+" and words[1] == "PORT":
                    port = []
                elif head == "+" and words[1] == "LAYER" and words[2] == "M9":
                    port.append(points(words))
                status = next((word for word in ("FIXED", "PLACED", "COVER") if word in words), None)
                if status and net in PINS:
                    at = words.index(status)
                    trans = db.DTrans(ORIENTS[words[at + 5]], int(words[at + 2]) / units, int(words[at + 3]) / units)
                    for (x0, y0), (x1, y1) in port:
                        pins.append((net, trans * db.DBox(x0 / units, y0 / units, x1 / units, y1 / units)))
                    port = []

            elif section == "SPECIALNETS":
                if head == "-":
                    net = words[1]
                    continue
                if net not in PINS:
                    continue
                if head == "+" and words[1] == "RECT":
                    layer = words[2]
                    if (layer, net) in STRAPS:
                        (x0, y0), (x1, y1) = points(words)
                        straps[layer, net].append(db.DBox(x0 / units, y0 / units, x1 / units, y1 / units))
                    continue
                if "ROUTED" in words:
                    words = words[words.index("ROUTED"):]
                elif head != "NEW":
                    continue
                layer = words[1]
                corners = points(words)
                if (layer, net) in STRAPS and len(corners) >= 2:
                    width = int(words[2]) / units
                    path = [db.DPoint(x / units, y / units) for x, y in corners]
                    straps[layer, net].append(db.DPath(path, width, width / 2, width / 2).polygon())

            elif section == "NETS" and head in ("-", "("):
                if head == "-":
                    nets.append([])
                nets[-1] += [name.replace("\\", "") for name in connection.findall(line) if name != "PIN"]
    return die, cells, nets, straps, pins


def units_of(cells, nets):
    # Most gates lose their hierarchical name in synthesis, so each one takes
    # the unit that most of its neighbours belong to, a few rounds over.
    unit = {name: name.split(".")[0] for name, *_ in cells if name.split(".")[0] in UNITS}
    named = set(unit)
    neighbours = defaultdict(list)
    for members in nets:
        if len(members) <= FANOUT_LIMIT:
            for member in members:
                neighbours[member] += [other for other in members if other != member]
    for _ in range(12):
        guesses = {}
        for name, *_ in cells:
            if name in named:
                continue
            votes = Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                guesses[name] = votes.most_common(1)[0][0]
        if all(unit.get(name) == guess for name, guess in guesses.items()):
            break
        unit.update(guesses)
    return unit


def_path, png, *lefs = sys.argv[1:]
sizes = macro_sizes(lefs)
die, cells, nets, straps, pins = read_def(def_path)
unit = units_of(cells, nets)

# layers, drawn bottom to top
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("src_top")
styles = []


def layer(fill, frame, pattern=0, width=1):
    styles.append((fill, frame, pattern, width))
    return top.shapes(layout.layer(len(styles), 0))


slice_shapes = layer(SLICE_FILL, SLICE_FILL)
cell_shapes = {name: layer(colour, colour) for name, colour in UNITS.items()}
neutral_shapes = layer(NEUTRAL, NEUTRAL)
strap_shapes = {key: layer(colour, colour, STIPPLES[key[0]], 0) for key, colour in STRAPS.items()}
swatch_frames = {key: layer(None, colour, 1) for key, colour in STRAPS.items()}
pin_shapes = {net: layer(colour, colour) for net, colour in PINS.items()}
outline_shapes = layer(None, SLICE_FRAME, 1, 2)
plate_shapes = layer(0xFFFFFF, SLICE_FRAME)
# The text layer's frame is white, which hides the marker at each text's
# origin. The names take the view's text colour.
text_shapes = layer(None, 0xFFFFFF)
text_layer = len(styles)

# legend rows below the die
entries = [([cell_shapes[name]], name, 5) for name in UNITS]
entries.append(([neutral_shapes], "clock tree, buffers", 5))
entries += [([strap_shapes[key], swatch_frames[key]], f"{key[1]} strap {key[0]}", 2 if key[0] == "M7" else 5)
            for key in STRAPS]
entries += [([pin_shapes[net]], f"{net} pin M9", 5) for net in PINS]
entries.append(([outline_shapes], "slice", 5))
columns = 6
row = 9
legend_top = die[1] - 8
frame = db.DBox(die[0], legend_top - row * -(-len(entries) // columns), die[2], die[3]).enlarged(4, 4)
scale = WIDTH / frame.width()


def label(text, x, y, centred=False):
    text = db.DText(text, x, y)
    text.valign = db.VAlign.VAlignCenter
    if centred:
        text.halign = db.HAlign.HAlignCenter
    text_shapes.insert(text)


for index, (layers, text, thickness) in enumerate(entries):
    x = die[0] + (index % columns) * (die[2] - die[0]) / columns
    y = legend_top - (index // columns + 0.5) * row
    for shapes in layers:
        shapes.insert(db.DBox(x, y - thickness / 2, x + 12, y + thickness / 2))
    label(text, x + 15, y)

# cells and slices
# The plate behind a slice name keeps the straps off it. KLayout's bitmap
# font at size 3 is 13 by 18 pixels a character, so the plate is sized in
# pixels and turned into microns.
for name, master, x, y, orient in cells:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if master == "src_slice":
        slice_shapes.insert(box)
        outline_shapes.insert(box)
        centre = box.center()
        plate = db.DBox(0, 0, (13 * len(name) + 16) / scale, 28 / scale)
        plate_shapes.insert(plate.moved(centre - plate.center()))
        label(name, centre.x, centre.y, True)
    else:
        owner = unit.get(name) if name.split(".")[0] in UNITS or re.fullmatch(r"_\d+_", name) else None
        cell_shapes.get(owner, neutral_shapes).insert(box)

# supply grid
for key, shapes in straps.items():
    region = db.Region()
    for shape in shapes:
        region.insert(shape.to_itype(layout.dbu))
    strap_shapes[key].insert(region.merged())
for net, box in pins:
    pin_shapes[net].insert(box)
outline_shapes.insert(db.DBox(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "3")
view.show_layout(layout, False)
view.clear_layers()
stipples = {pattern: view.add_stipple(pattern, pattern) for pattern in STIPPLES.values() if isinstance(pattern, str)}
for index, (fill, frame_colour, pattern, width) in enumerate(styles, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    if fill is not None:
        node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = stipples.get(pattern, pattern)
    node.width = round(width * OVERSAMPLING)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height = round(WIDTH * frame.height() / frame.width())
view.zoom_box(frame)

# Strap stipples are drawn at the oversampled resolution and so blend like a
# translucent fill. Text at that resolution would come out a third of its
# size, so the names are drawn in a second pass at screen resolution and
# pasted over the picture.
picture = view.get_pixels_with_options(WIDTH, height, 1, OVERSAMPLING, 1, frame)
for node in view.each_layer():
    node.visible = node.source_layer == text_layer
view.set_config("text-visible", "true")
names = view.get_pixels_with_options(WIDTH, height, 0, OVERSAMPLING, 0, frame)
blank = lay.PixelBuffer(WIDTH, height)
blank.fill(0xFFFFFFFF)
picture.patch(blank.diff(names))
picture.write_png(png)
print(f"routed_picture: {WIDTH} x {height} pixels in {png}")
