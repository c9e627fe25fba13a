#!/usr/bin/env python3
"""Layers on which two GDS files of one level differ: for each layer and
datatype, the area of the XOR of the flattened shapes. A late change in metal
and via layers alone leaves every base layer without a difference, so the
script fails when a layer other than M1 to M9 and V1 to V9 differs, and, with
a list of the layers that the change may remake (ALLOWED, such as M2,M3,V1,V2),
when any other layer differs."""
import sys

import klayout.db as db

import re

if len(sys.argv) not in (5, 6):
    sys.exit("usage: gds_layers.py BEFORE.gds AFTER.gds LAYER_PROPERTIES REPORT [ALLOWED]")
before_path, after_path, properties_path, report_path = sys.argv[1:5]
allowed = sys.argv[5].split(",") if len(sys.argv) == 6 else None
if allowed is not None and not all(re.fullmatch(r"[MV][1-9]", name) for name in allowed):
    sys.exit(f"gds_layers: ALLOWED names metal and via layers only: {sys.argv[5]}")

# Layer names from the kit's layer properties (name and source of each entry)
names = {}
properties = open(properties_path).read()
for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)</name>\s*<source>(\d+)/(\d+)@", properties):
    names[(int(layer), int(datatype))] = name.strip()
if not names:
    sys.exit(f"{properties_path}: no layer names")


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


before, before_top = load(before_path)
after, after_top = load(after_path)
if before.dbu != after.dbu:
    sys.exit("the two files differ in database unit")

layers = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = True

store = db.DeepShapeStore()
store.threads = 4
rows = []
for layer, datatype in sorted(layers):
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    rows.append((layer, datatype, regions[0].count(), regions[1].count(), area))

with open(report_path, "w") as report:
    report.write("# layer/datatype name shapes_before shapes_after xor_area_um2\n")
    for layer, datatype, count_before, count_after, area in rows:
        name = names.get((layer, datatype), "unnamed").replace(" ", "_")
        report.write(f"{layer}/{datatype} {name} {count_before} {count_after} {area:.4f}\n")
changed = [names.get((layer, datatype), f"{layer}/{datatype}") for layer, datatype, _, _, area in rows if area > 0]
print(f"gds_layers: {len(rows)} layers compared, {len(changed)} differ: {', '.join(changed)}")
base = [name for name in changed if not re.match(r"[MV][1-9] ", name)]
if base:
    sys.exit(f"gds_layers: base layers differ: {', '.join(base)}")
if allowed is not None:
    others = [name for name in changed if name.split(" ")[0] not in allowed]
    if others:
        sys.exit(f"gds_layers: layers outside {','.join(allowed)} differ: {', '.join(others)}")
