import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
SPARE = re.compile(r"^spare_g(\d+)_")
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SIDEWAYS = {"W", "E", "FW", "FE"}
REACH = 30

# layer: fill, frame, frame width, dither pattern (0 solid, 1 hollow); later layers paint over earlier ones
STYLES = {"die": (0xfbfbf8, 0x222222, 2, 0), "cells": (0xd6d6d6, 0xd6d6d6, 0, 0),
          "blocks": (0xc6d7ee, 0x1f4e79, 2, 0), "macros": (0x3b6ea5, 0x1d3d5f, 1, 0),
          "reach": (0xf0a35e, 0xf0a35e, 1, 1), "centres": (0xffd23f, 0x7a0010, 1, 0),
          "spares": (0xd7263d, 0xd7263d, 0, 0), "block_text": (0x1f4e79, 0x1f4e79, 1, 0),
          "text": (0x111111, 0x111111, 1, 0)}


# size and class of every macro
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None}
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def statements(file):
    text = []
    for line in file:
        text.append(line.strip())
        if line.rstrip().endswith(";") or line.startswith("END"):
            yield " ".join(text)
            text = []


# die and placed components; reading stops after the components
def read_def(path):
    design = {"name": None, "die": None, "scale": 1000, "components": []}
    inside = False
    if not pathlib.Path(path).is_file():
        sys.exit(f"spares_picture: no DEF at {path}")
    with open(path) as file:
        for statement in statements(file):
            words = statement.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["scale"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-":
                place = PLACEMENT.search(statement)
                if place:
                    design["components"].append((words[1], words[2], int(place.group(1)), int(place.group(2)),
                                                 place.group(3)))
    if design["die"] is None or not design["components"]:
        sys.exit(f"spares_picture: no die area or no components in {path}")
    return design


def outline(masters, master, x, y, orientation, um):
    if master not in masters or masters[master]["size"] is None:
        sys.exit(f"spares_picture: no LEF size for {master}")
    width, height = (round(value * um) for value in masters[master]["size"])
    if orientation in SIDEWAYS:
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def label(shapes, text, x, y, size, halign=1, valign=1):
    item = db.Text(text, db.Trans(db.Vector(round(x), round(y))))
    item.size = round(size)
    item.font = 2
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


def diamond(centre, radius):
    return db.Polygon([db.Point(centre.x - radius, centre.y), db.Point(centre.x, centre.y - radius),
                       db.Point(centre.x + radius, centre.y), db.Point(centre.x, centre.y + radius)])


arguments = argparse.ArgumentParser()
arguments.add_argument("--def", dest="def_file", required=True)
arguments.add_argument("--lef", nargs="+", required=True)
arguments.add_argument("--image", required=True)
arguments.add_argument("--title", required=True)
arguments.add_argument("--width", type=int, default=1600)
options = arguments.parse_args()

masters = read_lef(options.lef)
design = read_def(options.def_file)
um = design["scale"]
die = design["die"]

layout = db.Layout()
layout.dbu = 1.0 / um
layers = {name: layout.layer(number, 0) for number, name in enumerate(STYLES, start=1)}
picture = layout.create_cell(design["name"])
shapes = {name: picture.shapes(layer) for name, layer in layers.items()}
shapes["die"].insert(die)

# components by kind
groups = {}
blocks = []
macros = 0
cells = 0
for name, master, x, y, orientation in design["components"]:
    if LEFT_OUT.match(master):
        continue
    box = outline(masters, master, x, y, orientation, um)
    spare = SPARE.match(name)
    if spare:
        groups.setdefault(int(spare.group(1)), []).append(box)
    elif masters[master]["class"] != "BLOCK":
        shapes["cells"].insert(box)
        cells += 1
    elif master.startswith("fakeram"):
        shapes["macros"].insert(box)
        macros += 1
    else:
        shapes["blocks"].insert(box)
        blocks.append((name, box))
if not groups:
    sys.exit(f"spares_picture: no spare group (spare_gNNN_*) in {options.def_file}")

# sizes meant in pixels
margin = 6 * um
pixel = (die.width() + 2 * margin) / options.width
text_size = 13 * pixel
line = 2 * text_size
dot = round(6 * pixel)

# spare groups: cells, centre dot, reach clipped to the die
spare_cells = 0
for number, boxes in sorted(groups.items()):
    bounds = db.Box()
    for box in boxes:
        shapes["spares"].insert(box)
        bounds += box
    spare_cells += len(boxes)
    centre = bounds.center()
    shapes["centres"].insert(db.Polygon.ellipse(db.Box(centre, centre).enlarged(dot), 24))
    shapes["reach"].insert(db.Region(diamond(centre, REACH * um)) & db.Region(die))

# names of the hardened blocks
for name, box in blocks:
    label(shapes["block_text"], name, box.center().x, box.center().y, min(box.width() / (0.9 * len(name)), 10 * um))

# title above, caption and legend below
top = die.top + margin / 2 + 1.4 * text_size
label(shapes["text"], options.title, die.left, top, 1.4 * text_size, halign=0, valign=1)
counts = sorted({len(boxes) for boxes in groups.values()})
per_group = f"{counts[0]} a group" if len(counts) == 1 else f"{counts[0]} to {counts[-1]} a group"
y = die.bottom - margin / 2 - text_size
label(shapes["text"], f"{design['name']}: {len(groups)} spare groups, {spare_cells} spare cells ({per_group})",
      die.left, y, text_size, halign=0, valign=1)

# legend keys, wrapped at the die's width
keys = [("cells", "standard cells"), ("spares", "spare cells"), ("centres", "group centre"),
        ("reach", f"{REACH} um reach, Manhattan"), ("macros", "SRAM macros")]
if blocks:
    keys.append(("blocks", "hardened blocks"))
swatch = round(1.2 * text_size)
x = die.left
y -= line
for layer, caption in keys:
    width = 1.5 * swatch + (len(caption) + 3) * text_size
    if x > die.left and x + width > die.right:
        x = die.left
        y -= line
    centre = db.Point(round(x + swatch / 2), round(y))
    if layer == "centres":
        shapes[layer].insert(db.Polygon.ellipse(db.Box(centre, centre).enlarged(dot), 24))
    elif layer == "reach":
        shapes[layer].insert(diamond(centre, swatch // 2))
    else:
        shapes[layer].insert(db.Box(centre, centre).enlarged(swatch // 2))
    label(shapes["text"], caption, x + 1.5 * swatch, y, text_size, halign=0, valign=1)
    x += width
frame = db.Box(die.left - margin, round(y - line), die.right + margin, round(top + line))

# drawing
view = lay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-font", "2"), ("apply-text-trans", "true"), ("text-visible", "true")]:
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for name, layer in layers.items():
    fill, frame_colour, width, dither = STYLES[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

window = db.DBox(frame.left / um, frame.bottom / um, frame.right / um, frame.top / um)
height = round(options.width * window.height() / window.width())
view.save_image_with_options(options.image, options.width, height, 0, 2, 0, window, False)
print(f"spares_picture: {options.image}, {options.width} x {height} px, {len(groups)} groups, "
      f"{spare_cells} spare cells, {cells} standard cells, {macros} macros, {len(blocks)} blocks")
