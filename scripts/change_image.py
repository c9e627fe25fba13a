#!/usr/bin/env python3
"""Picture of a change in metal and via layers: a window of the revision's
GDS with the metal that the change added in red and the metal that it took
away in blue, over the revision's M1 to M3 in grey.

Usage: python change_image.py BEFORE.gds AFTER.gds IMAGE X0,Y0,X1,Y1 [WIDTH_PX]

The window is in um. Added and removed metal are the XOR of the two files on
M2, M3, V1 and V2 inside the window. The script fails if either file does not
hold exactly one top cell, if the two differ in database unit, or if the
window holds no difference.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 layer numbers (GDS layer/datatype of the kit's layer map)
CHANGED = [("M2", 20), ("V1", 21), ("V2", 25), ("M3", 30)]
BACKGROUND = [("M1", 19, 0xd8d8d8), ("M2", 20, 0xc4cfdc), ("M3", 30, 0xc8dcc8)]
ADDED = (1001, 0, 0xe02020)
REMOVED = (1002, 0, 0x2040e0)


def fail(message):
    print(f"change_image: FAIL {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def main():
    if len(sys.argv) < 5:
        fail("usage: change_image.py BEFORE.gds AFTER.gds IMAGE X0,Y0,X1,Y1 [WIDTH_PX]")
    before_path, after_path, image, window = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) > 5 else 2400
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    before, before_top = load(before_path)
    after, after_top = load(after_path)
    if before.dbu != after.dbu:
        fail("the two files differ in database unit")
    dbu = after.dbu
    box = db.DBox(x0, y0, x1, y1).to_itype(dbu)

    def region(layout, top, number):
        index = layout.find_layer(number, 0)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)

    # A picture of its own: the background layers and the difference
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell("change")
    for _, number, _ in BACKGROUND:
        cell.shapes(picture.layer(number, 0)).insert(region(after, after_top, number))
    added_index = picture.layer(ADDED[0], ADDED[1])
    removed_index = picture.layer(REMOVED[0], REMOVED[1])
    counts = {}
    for name, number in CHANGED:
        old, new = region(before, before_top, number), region(after, after_top, number)
        added, removed = new - old, old - new
        cell.shapes(added_index).insert(added)
        cell.shapes(removed_index).insert(removed)
        counts[name] = (added.area() * dbu * dbu, removed.area() * dbu * dbu)
    if all(a == 0 and r == 0 for a, r in counts.values()):
        fail(f"no difference on M2, M3, V1 or V2 in the window {window}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    cell_view = view.show_layout(picture, False)
    view.clear_layers()
    for name, number, colour in BACKGROUND:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{cell_view + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for name, (number, datatype, colour) in (("added", ADDED), ("removed", REMOVED)):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@{cell_view + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = max(200, int(width * (y1 - y0) / (x1 - x0)))
    view.save_image(image, width, height)
    summary = ", ".join(f"{name} +{a:.2f}/-{r:.2f} um2" for name, (a, r) in counts.items())
    print(f"change_image: {image} {width}x{height} px, window {window}: {summary}")


if __name__ == "__main__":
    main()
