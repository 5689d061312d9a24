import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("upper_metal_bad")
m7 = layout.layer(70, 0)
v7 = layout.layer(75, 0)
top.shapes(m7).insert(kdb.Box(0, 0, 2000, 2000))
top.shapes(v7).insert(kdb.Box(500, 500, 600, 600))
layout.write(sys.argv[1])
