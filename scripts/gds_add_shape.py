#!/usr/bin/env python3
"""A copy of a GDS file with one extra box on a given layer, as the bad input
of the layer comparison's self-test."""
import sys

import klayout.db as db

source, target, layer, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
box = top.bbox()
top.shapes(layout.layer(layer, datatype)).insert(db.Box(box.left, box.bottom, box.left + 200, box.bottom + 200))
layout.write(target)
print(f"gds_add_shape: one box on {layer}/{datatype} in {target}")
