import sys

import klayout.db as kdb

source, target, layer_name = sys.argv[1:4]
layer, datatype = (int(number) for number in layer_name.split("/"))

layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]

# one square micron beyond the upper right corner, clear of every existing shape
corner = top.bbox().p2
size = int(round(1.0 / layout.dbu))
box = kdb.Box(corner.x + size, corner.y + size, corner.x + 2 * size, corner.y + 2 * size)
top.shapes(layout.layer(layer, datatype)).insert(box)
layout.write(target)
