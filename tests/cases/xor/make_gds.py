"""Writes small layouts for the XOR check below Metal1 (scripts/check_xor.py).

usage: python3 make_gds.py OUT_DIR
base.gds: two inverters in a row and a 3 by 2 array of them, with Metal1 and Metal2 wires on top.
same.gds: the same layout. metal.gds: the wires rerouted and a Via1 added, nothing else.
moved.gds: the second inverter of the row moved 2.4 um to the east. poly.gds: the inverter's
gate widened by 0.1 um, so all eight placements differ.
"""
import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
PSD = (14, 0)
VIA1 = (19, 0)
NWELL = (31, 0)
BOUNDARY = (189, 4)


def inverter(layout, gate_width):
    cell = layout.create_cell("inv")
    shapes = {key: cell.shapes(layout.layer(*key)) for key in
              (ACTIV, GATPOLY, CONT, METAL1, PSD, NWELL, BOUNDARY)}
    shapes[BOUNDARY].insert(db.DBox(0.0, 0.0, 1.44, 3.78))
    shapes[NWELL].insert(db.DBox(-0.15, 1.9, 1.59, 4.1))
    shapes[PSD].insert(db.DBox(0.0, 2.1, 1.44, 3.6))
    shapes[ACTIV].insert(db.DBox(0.3, 0.4, 1.14, 1.3))
    shapes[ACTIV].insert(db.DBox(0.3, 2.4, 1.14, 3.4))
    shapes[GATPOLY].insert(db.DBox(0.72 - gate_width / 2, 0.2, 0.72 + gate_width / 2, 3.6))
    for y in (0.7, 2.8):
        shapes[CONT].insert(db.DBox(0.38, y, 0.54, y + 0.16))
        shapes[METAL1].insert(db.DBox(0.33, y - 0.05, 0.59, y + 0.21))
    return cell


def write(path, move=0.0, gate_width=0.13, metal_change=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("xor")
    inv = inverter(layout, gate_width)
    top.insert(db.DCellInstArray(inv.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(inv.cell_index(), db.DTrans(2.88 + move, 0.0)))
    top.insert(db.DCellInstArray(inv.cell_index(), db.DTrans(0.0, 7.56), db.DVector(1.44, 0.0),
                                 db.DVector(0.0, 3.78), 3, 2))
    metal1 = top.shapes(layout.layer(*METAL1))
    metal2 = top.shapes(layout.layer(*METAL2))
    if metal_change:
        metal1.insert(db.DBox(0.33, 0.65, 4.0, 0.91))
        metal2.insert(db.DBox(3.0, 0.0, 3.2, 12.0))
        top.shapes(layout.layer(*VIA1)).insert(db.DBox(3.03, 0.7, 3.17, 0.84))
    else:
        metal1.insert(db.DBox(0.33, 2.75, 4.0, 3.01))
        metal2.insert(db.DBox(1.0, 0.0, 1.2, 12.0))
    layout.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "base.gds"))
write(os.path.join(out, "same.gds"))
write(os.path.join(out, "metal.gds"), metal_change=True)
write(os.path.join(out, "moved.gds"), move=2.4)
write(os.path.join(out, "poly.gds"), gate_width=0.23)
