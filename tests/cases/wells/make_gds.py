"""Writes two small layouts for the well check (scripts/check_wells.sh).

usage: klayout -b -r make_gds.py -rd out=OUT_DIR
wells_bad.gds: two untapped NWell squares 1.0 um apart, so each is its own net and the PWell
between them is under NW.b1's 1.8 um. wells_good.gds: the same squares 3.0 um apart.
"""
import os

import pya

NWELL = (31, 0)


def write(path, gap):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wells")
    layer = layout.layer(*NWELL)
    top.shapes(layer).insert(pya.DBox(0.0, 0.0, 5.0, 5.0))
    top.shapes(layer).insert(pya.DBox(5.0 + gap, 0.0, 10.0 + gap, 5.0))
    layout.write(path)


os.makedirs(out, exist_ok=True)  # noqa: F821 (out is given by klayout -rd)
write(os.path.join(out, "wells_bad.gds"), 1.0)  # noqa: F821
write(os.path.join(out, "wells_good.gds"), 3.0)  # noqa: F821
