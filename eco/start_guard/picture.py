import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# the ECO's cells by kind, each with its colour; the patterns are filled in from the ECO's table
KINDS = [("used spares", None, 0xc0392b),
         ("unused spares of used groups", None, 0xf1c40f),
         ("other spare groups", re.compile(r"^spare_g\d+_"), 0x27ae60),
         ("registers the fix feeds", re.compile(r"^(u_config_registers\.start_launch|u_axi_lite_slave\.axi_(bresp\[1\]|rdata\[3\]))\$"),
          0x8e44ad)]
STYLES = {"area": (0xf2f2ee, 0x333333, 1), "cells": (0xc8cfd6, 0xc8cfd6, 0), "macros": (0x3b6ea5, 0x1d3d5f, 1),
          "text": (0x111111, 0x111111, 1)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def components(path):
    scale = 1000
    found = []
    inside = False
    text = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["UNITS"]:
                scale = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                text.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                statement = " ".join(text)
                text = []
                place = PLACEMENT.search(statement)
                if statement.startswith("-") and place:
                    name, master = statement.split()[1:3]
                    found.append((name.replace("\\", ""), master, int(place.group(1)), int(place.group(2)), place.group(3)))
    return scale, found


arguments = argparse.ArgumentParser()
arguments.add_argument("--def", dest="def_file", required=True)
arguments.add_argument("--lef", nargs="+", required=True)
arguments.add_argument("--area", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um")
arguments.add_argument("--image", required=True)
arguments.add_argument("--width", type=int, default=900)
arguments.add_argument("--table", required=True, help="the ECO's table: group role pin net")
options = arguments.parse_args()

used = set()
for line in open(options.table):
    fields = line.split()
    if len(fields) == 4 and not fields[0].startswith("#"):
        used.add((fields[0], fields[1]))
if not used:
    sys.exit(f"eco picture: no spare in {options.table}")
groups = sorted({group for group, _ in used})
KINDS[0] = (KINDS[0][0], re.compile("^(" + "|".join(f"spare_g{group}_{role}" for group, role in sorted(used)) + ")$"), KINDS[0][2])
KINDS[1] = (KINDS[1][0], re.compile("^spare_g(" + "|".join(groups) + ")_"), KINDS[1][2])

sizes = lef_sizes(options.lef)
um, placed = components(options.def_file)
layout = db.Layout()
layout.dbu = 1.0 / um
names = list(STYLES) + [kind[0] for kind in KINDS]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, start=1)}
top = layout.create_cell("start_guard")
area = db.Box(*(round(value * um) for value in options.area))
top.shapes(layers["area"]).insert(area)

counts = {kind[0]: 0 for kind in KINDS}
for name, master, x, y, orientation in placed:
    if LEFT_OUT.match(master) or master not in sizes:
        continue
    outline = db.Box(0, 0, round(sizes[master][0] * um), round(sizes[master][1] * um))
    moved = db.Trans(ORIENTATIONS.get(orientation, db.Trans.R0), db.Vector(0, 0)) * outline
    box = db.Trans(ORIENTATIONS.get(orientation, db.Trans.R0), db.Vector(x - moved.left, y - moved.bottom)) * outline
    if not box.overlaps(area):
        continue
    kind = next((kind[0] for kind in KINDS if kind[1].match(name)), None)
    layer = kind or ("macros" if master.startswith("fakeram") else "cells")
    top.shapes(layers[layer]).insert(box & area)
    if kind:
        counts[kind] += 1
    label = re.match(r"^spare_g(\d+)_tie_high$", name)
    if label and label.group(1) in groups:
        item = db.Text(f"g{label.group(1)}", db.Trans(db.Vector(box.left, box.top + round(0.3 * um))))
        item.size = round(1.2 * um)
        top.shapes(layers["text"]).insert(item)
if not counts["used spares"]:
    sys.exit(f"eco picture: no cell of the ECO inside the area of {options.def_file}")

# key above the area
size = round(1.6 * um)
for row, (kind, _, _) in enumerate(KINDS):
    y = area.top + round((2 + 2.2 * row) * um)
    top.shapes(layers[kind]).insert(db.Box(area.left, y, area.left + size, y + size))
    item = db.Text(f"{kind} ({counts[kind]})", db.Trans(db.Vector(area.left + 2 * size, y)))
    item.size = size
    top.shapes(layers["text"]).insert(item)

view = lay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("apply-text-trans", "true")]:
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
styles = dict(STYLES, **{kind[0]: (kind[2], kind[2], 0) for kind in KINDS})
for name, layer in layers.items():
    fill, frame, width = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = db.DBox(area.left / um - 1, area.bottom / um - 1, area.right / um + 1, area.top / um + 2 + 2.2 * len(KINDS) * 1.0 + 2)
view.zoom_box(box)
height = round(options.width * box.height() / box.width())
view.save_image(options.image, options.width, height)
print(f"eco picture: {options.image}, " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
