"""Layers on which two GDS files differ: an XOR of each layer's shapes over the whole hierarchy."""
import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument('--before', required=True)
parser.add_argument('--after', required=True)
parser.add_argument('--layers', required=True, help='the kit\'s .lyp file, for the layers\' names')
parser.add_argument('--report', required=True)
parser.add_argument('--threads', type=int, default=4)
parser.add_argument('--allowed', default='', help='layer names that may differ; any other difference fails')
args = parser.parse_args()

# layer names from the properties file, such as "19 / 0 M1 drawing"
names = {}
for properties in tree.parse(args.layers).getroot().iter('properties'):
    match = re.match(r'\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)', properties.findtext('name') or '')
    if match:
        suffix = '' if match.group(4) == 'drawing' else '.' + match.group(4)
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3) + suffix

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f'mask_xor: {path} has {len(layout.top_cells())} top cells')
    layouts.append(layout)

store = db.DeepShapeStore()
store.threads = args.threads
keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

rows = []
for key in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * layouts[0].dbu ** 2
    rows.append((key, names.get(key, ''), count, area))

with open(args.report, 'w') as out:
    out.write(f'before {args.before}\nafter  {args.after}\n')
    out.write(f'{"layer":>8}  {"name":<12} {"shapes":>8} {"area um2":>12}\n')
    for key, name, count, area in rows:
        out.write(f'{key[0]:>5}/{key[1]:<2}  {name:<12} {count:>8} {area:>12.4f}\n')
    changed = [name or f'{key[0]}/{key[1]}' for key, name, count, area in rows if count]
    out.write(f'changed layers: {" ".join(changed) if changed else "none"}\n')
    allowed = args.allowed.split()
    outside = [name for name in changed if name not in allowed]
    if allowed:
        verdict = 'FAIL' if outside or not changed else 'PASS'
        reason = f'changed outside {" ".join(allowed)}: {" ".join(outside)}' if outside else \
            ('no layer changed' if not changed else f'every change within {" ".join(allowed)}')
        out.write(f'masks: {verdict} ({reason})\n')
print(open(args.report).read())
if args.allowed and (outside or not changed):
    sys.exit(1)
