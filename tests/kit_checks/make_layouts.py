# ---------------------------------------------------------------------------
# make_layouts.py  small layouts that the kit deck checks must fail and pass
# ---------------------------------------------------------------------------

# Usage: python3 make_layouts.py OUTDIR   (the klayout module, as in $PYTHON_EXE)
#
# Writes six GDS files, each with one top cell of the file's name:
#   wide_bad.gds     a 40 x 40 um TopMetal1 plate and a 40 x 40 um TopMetal2
#                    plate, no slits: the kit's Slt.c.TM1 and Slt.c.TM2 fail
#   wide_good.gds    the same area as 24 um wide strips 6 um apart
#   antenna_bad.gds  one gate whose Metal1 wire has about 2,000 times its
#                    area, with no diode: the antenna ratio fails
#   antenna_good.gds the same gate and wire, with a 1 um2 n+ diode joined
#                    to the wire on Metal1
#   ring_bad.gds     two 10 um wide, 200 um long TopMetal2 lines 3 um apart,
#                    as a core ring's pair: the kit's TM2.bR fails
#   ring_good.gds    the same lines 5 um apart
# The layer numbers are the kit's (Activ 1/0, GatPoly 5/0, Cont 6/0,
# Metal1 8/0, TopMetal1 126/0, TopMetal2 134/0).

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, TOPMETAL1, TOPMETAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (126, 0), (134, 0)


def new_layout(name):
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell(name)


def box(layout, cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def wide(name, slit):
    layout, cell = new_layout(name)
    for layer, y in ((TOPMETAL1, 0.0), (TOPMETAL2, 60.0)):
        if slit:
            box(layout, cell, layer, 0.0, y, 17.0, y + 40.0)
            box(layout, cell, layer, 23.0, y, 40.0, y + 40.0)
        else:
            box(layout, cell, layer, 0.0, y, 40.0, y + 40.0)
    return layout


def ring(name, spacing):
    layout, cell = new_layout(name)
    box(layout, cell, TOPMETAL2, 0.0, 0.0, 200.0, 10.0)
    box(layout, cell, TOPMETAL2, 0.0, 10.0 + spacing, 200.0, 20.0 + spacing)
    return layout


def antenna(name, diode):
    layout, cell = new_layout(name)
    # Transistor: 1 um wide active, 0.13 um gate, the poly running up to a
    # contact landing
    box(layout, cell, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(layout, cell, GATPOLY, 0.435, -0.18, 0.565, 1.6)
    box(layout, cell, GATPOLY, 0.3, 1.6, 0.7, 2.0)
    box(layout, cell, CONT, 0.42, 1.72, 0.58, 1.88)
    # Metal1 wire of 0.5 x 500 um = 250 um2 against 0.13 um2 of gate
    box(layout, cell, METAL1, 0.25, 1.65, 500.25, 2.15)
    if diode:
        box(layout, cell, ACTIV, 10.0, 1.4, 11.0, 2.4)
        box(layout, cell, CONT, 10.42, 1.82, 10.58, 1.98)
    return layout


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_layouts.py OUTDIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, layout in (("wide_bad", wide("wide_bad", False)), ("wide_good", wide("wide_good", True)),
                         ("antenna_bad", antenna("antenna_bad", False)),
                         ("antenna_good", antenna("antenna_good", True)),
                         ("ring_bad", ring("ring_bad", 3.0)), ("ring_good", ring("ring_good", 5.0))):
        layout.write(os.path.join(out, name + ".gds"))


if __name__ == "__main__":
    main()
