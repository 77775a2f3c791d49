# ---------------------------------------------------------------------------
# kit_windows.py  windows of the chip's GDS round each core supply pad
# ---------------------------------------------------------------------------

# Usage: klayout -b -r scripts/kit_windows.py -rd input=GDS -rd topcell=TOP
#          -rd outdir=DIR [-rd margin=UM]
#
# Clips a window round each instance of the core supply pads
# (sg13g2_IOPadVdd, sg13g2_IOPadVss) in the top cell, the pad grown by
# margin (80 um unless given) on every side, so that it holds the core ring
# and the ring-to-pad links as well. Each window goes to DIR/NAME.gds with
# a top cell NAME, and the list to DIR/windows.txt, a line a window with its
# name and its corners in um (x1 y1 x2 y2). Fails when the
# top cell or a pad instance is missing.

import os
import sys

import pya

PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")

layout = pya.Layout()
layout.read(input)
top = layout.cell(topcell)
if top is None:
    print(f"FAIL: no cell {topcell} in {input}")
    sys.exit(1)
grow = float(globals().get("margin", 80.0))
os.makedirs(outdir, exist_ok=True)

boxes = []
for inst in top.each_inst():
    name = inst.cell.name
    if name in PADS:
        boxes.append((name, inst.dbbox()))
if len(boxes) != 12:
    print(f"FAIL: {len(boxes)} core supply pads in {topcell}, 12 expected")
    sys.exit(1)

names = []
for index, (cell_name, box) in enumerate(sorted(boxes, key=lambda b: (b[1].left, b[1].bottom))):
    window = box.enlarged(grow, grow)
    name = f"{'vdd' if cell_name.endswith('Vdd') else 'vss'}_{round(window.center().x)}_{round(window.center().y)}"
    clipped = layout.clip(top.cell_index(), window)
    layout.cell(clipped).name = name
    options = pya.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(os.path.join(outdir, name + ".gds"), options)
    names.append(f"{name} {window.left:.3f} {window.bottom:.3f} {window.right:.3f} {window.top:.3f}")
    print(f"window {name}: ({window.left:.2f}, {window.bottom:.2f}) to ({window.right:.2f}, {window.top:.2f})")

with open(os.path.join(outdir, "windows.txt"), "w") as handle:
    handle.write("\n".join(names) + "\n")
