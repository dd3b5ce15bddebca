# deliberate test bug: a 10 by 60 um TopMetal2 rectangle (134/0) in the
# middle of the top cell
import sys

import klayout.db as db

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.cell("kakapo_iwu")
middle = top.bbox().center()
size = round(1 / layout.dbu)
box = db.Box(middle.x, middle.y, middle.x + 10 * size, middle.y + 60 * size)
top.shapes(layout.layer(134, 0)).insert(box)
layout.write(gds)
