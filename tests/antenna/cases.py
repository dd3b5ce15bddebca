"""Small layouts for the GDS antenna check (scripts/check_antennas).

    $PYTHON_EXE tests/antenna/cases.py OUTDIR

Writes three GDS files, each with the kit's sg13g2_inv_1 read from the
kit's cell library and a Metal2 wire joined to its input A through Via1
(gate area 0.2418 um2, Metal2 limit 200):
  short.gds        a 20 um wire (6 um2, ratio 25): passes
  long.gds         a 200 um wire (60 um2, ratio 248): fails on Metal2
  long_diode.gds   the 200 um wire with sg13g2_antennanp joined to it
                   through Via1 beside the inverter: passes, since the
                   diode joins the gate from Metal2 on
The cell library is read at run time; nothing of it is kept here.
"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

METAL2 = (10, 0)
VIA1 = (19, 0)


def um(value):
    return int(round(value * 1000))


def case(name, length, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(library)
    top = layout.create_cell("antenna_case")
    inv = layout.cell("sg13g2_inv_1")
    top.insert(db.CellInstArray(inv.cell_index(), db.Trans(0, 0)))
    metal2 = layout.layer(*METAL2)
    via1 = layout.layer(*VIA1)
    # Via1 on pin A (Metal1 0.31-0.625 x 1.52-1.85).
    top.shapes(via1).insert(db.Box(um(0.3725), um(1.59), um(0.5625), um(1.78)))
    top.shapes(metal2).insert(db.Box(um(0.3675), um(1.535), um(0.3675 + length), um(1.835)))
    if diode:
        cell = layout.cell("sg13g2_antennanp")
        x = 5.76
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(um(x), 0)))
        # Via1 on the diode's pin A (Metal1 0.38-0.63 x 1.13-2.68).
        top.shapes(via1).insert(db.Box(um(x + 0.41), um(1.59), um(x + 0.6), um(1.78)))
    # Only the top cell and what it uses are written.
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(os.path.join(out, name + ".gds"), options)


case("short", 20.0, False)
case("long", 200.0, False)
case("long_diode", 200.0, True)
print(f"antenna cases written to {out}")
