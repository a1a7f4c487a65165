# deliberate test bug: a copy of the GDS with one Activ square added at the die centre (make base-layers-faults)
import sys

import klayout.db as db

ACTIV = (1, 0)
SIDE = 1.0                     # um

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
centre = top.dbbox().center()
square = db.DBox(centre.x - SIDE / 2, centre.y - SIDE / 2, centre.x + SIDE / 2, centre.y + SIDE / 2)
top.shapes(layout.layer(*ACTIV)).insert(square)
layout.write(sys.argv[2])
print(f"Activ square {square} added")
