"""Picture of a merged top-level GDS: the slices' contents, the upper supply
mesh and the supply bumps, as built.

Usage: python merged_image.py GDS BUMPS IMAGE [WIDTH_PX]

A second picture, IMAGE with _west before its suffix, shows the west end
(the first 360 um, one column of slices and the channel) at the same width.

GDS is the top's GDS with every slice merged in, BUMPS the bump list that the
top's flow writes (NET LAYER X Y in um, one a line), IMAGE the PNG to write.
The picture draws the cells' M1 and the routing on M2 to M5, the outlines of
the M8 and M9 straps of both supplies (M6 and M7, whose straps would hide the
cells, are left out), and a square at each bump, red for VDD and
blue for VSS. It fails if the GDS holds no M8 or M9 shape, if a slice cell is
missing or empty, or if the bump list is empty or unreadable.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 layer numbers (GDS layer/datatype of the kit's layer map)
LAYERS = [
    # name, layer, datatype, fill colour, frame colour, dither pattern index
    # (0 solid, 1 hollow, 2 dotted), frame width in pixels
    ("M1", 19, 0, 0x9a9a9a, 0x9a9a9a, 0, 0),
    ("M2", 20, 0, 0x7ea6d0, 0x7ea6d0, 2, 0),
    ("M3", 30, 0, 0x80c080, 0x80c080, 2, 0),
    ("M4", 40, 0, 0xc8a060, 0xc8a060, 2, 0),
    ("M5", 50, 0, 0xb080c8, 0xb080c8, 2, 0),
    ("M8", 80, 0, 0xe07020, 0xe07020, 1, 1),
    ("M9", 90, 0, 0xd0a000, 0xd0a000, 1, 1),
]
BUMP_LAYERS = {"VDD": (1000, 1, 0xff2020), "VSS": (1000, 2, 0x2040ff)}
BUMP_HALF_UM = 4.0


def fail(message):
    print(f"merged_image: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        fail("usage: merged_image.py GDS BUMPS IMAGE [WIDTH_PX]")
    gds, bumps_path, image = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 2400

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top is None:
        fail(f"{gds} has no single top cell")

    slice_cell = layout.cell("ssb_slice")
    if slice_cell is None:
        fail(f"{gds} holds no ssb_slice cell")
    if slice_cell.is_empty() or slice_cell.child_instances() == 0:
        fail("the ssb_slice cell is empty: the slices were not merged")
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == "ssb_slice")
    if placed == 0:
        fail("the top places no ssb_slice")

    for name, number in (("M8", 80), ("M9", 90)):
        index = layout.find_layer(number, 0)
        if index is None or top.begin_shapes_rec(index).at_end():
            fail(f"the GDS holds no {name} shape")

    dbu = layout.dbu
    bumps = {"VDD": 0, "VSS": 0}
    with open(bumps_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[0] not in bumps:
                fail(f"{bumps_path}:{number}: unreadable line {line.strip()!r}")
            net, _, x, y = fields
            layer, datatype, _ = BUMP_LAYERS[net]
            index = layout.layer(layer, datatype)
            x, y = float(x), float(y)
            box = db.DBox(x - BUMP_HALF_UM, y - BUMP_HALF_UM, x + BUMP_HALF_UM, y + BUMP_HALF_UM)
            top.shapes(index).insert(box.to_itype(dbu))
            bumps[net] += 1
    if not all(bumps.values()):
        fail(f"{bumps_path} lists no bump of a supply: {bumps}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("no-stipple", "false")
    cell_view = view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(layer, datatype, name, fill, frame, dither, frame_width=0):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{cell_view + 1}"
        props.name = name
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = frame_width
        view.insert_layer(view.end_layers(), props)

    for name, layer, datatype, fill, frame, dither, frame_width in LAYERS:
        add_layer(layer, datatype, name, fill, frame, dither, frame_width)
    for net, (layer, datatype, colour) in BUMP_LAYERS.items():
        add_layer(layer, datatype, f"bumps {net}", colour, colour, 0)

    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(200, int(width * box.height() / box.width()) + 20)
    view.save_image(image, width, height)
    west = db.DBox(box.left, box.bottom, box.left + min(360.0, box.width()), box.top)
    view.zoom_box(west)
    west_image = image[:-4] + "_west.png" if image.endswith(".png") else image + "_west"
    view.save_image(west_image, width, max(200, int(width * west.height() / west.width()) + 20))
    print(f"merged_image: {image} {width}x{height} px, {placed} slices, "
          f"{bumps['VDD']} VDD and {bumps['VSS']} VSS bumps")


if __name__ == "__main__":
    main()
