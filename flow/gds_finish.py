# ---------------------------------------------------------------------------
# gds_finish.py  seal ring and metal fill of the chip GDS
# ---------------------------------------------------------------------------
#
# klayout -n sg13g2 -zz -r flow/gds_finish.py -rd input=IN.gds -rd output=OUT.gds
#   -rd seal_offset=70 [-rd threads=8] (PDK=ihp-sg13g2 and KLAYOUT_PATH set for the kit's PCells)

import sys
import time

import pya

start = time.time()


def log(text):
    print(f"[gds_finish {time.time() - start:6.1f} s] {text}", flush=True)


layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by -rd)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
log(f"read {input}, top cell {top.name}, die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um")  # noqa: F821


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# ============================================================ seal ring
# The kit's PCell without its edge box, drawn over the outer seal_offset of
# the die, where the pad ring leaves room for it.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("The SG13_dev PCell library is missing: run klayout with -n sg13g2 and the kit's KLAYOUT_PATH.")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float("".join(c for c in str(defaults["edgeBox"].default) if c in "0123456789.")) if "edgeBox" in defaults else 0.0
width = die.width() * dbu - 2 * edge_box
height = die.height() * dbu - 2 * edge_box
# The PCell's l runs along x and its w along y
variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{height}u", "l": f"{width}u"})
seal_box = layout.cell(variant).bbox()
top.insert(pya.CellInstArray(variant, pya.Trans(pya.Vector(die.left - seal_box.left, die.bottom - seal_box.bottom))))
log(f"seal ring {seal_box.width() * dbu:.1f} x {seal_box.height() * dbu:.1f} um, edge box {edge_box} um")

# ============================================================ fill areas
# Fill stays inside the seal ring, off every pad, and for the device
# layers off every cell. The DEF reader makes every via a cell of its own,
# but a via holds only metal and cuts, which the layer's own keep-out
# covers. Counted as cells, the vias of the power grid and of the routes
# kept Activ fill 1.2 um and Metal1 fill 0.45 um off each of them.
seal_offset = float(globals().get("seal_offset", 70.0))
threads = int(globals().get("threads", 8))
frame = pya.Region(die.enlarged(-um(seal_offset + 5.0), -um(seal_offset + 5.0)))

cell_boxes = pya.Region()
logic_boxes = pya.Region()
macro_boxes = pya.Region()
pad_boxes = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if instance.cell_index == variant or name.startswith("VIA_"):
        continue
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pad_boxes.insert(box)
    elif name.startswith("RM_IHPSG13"):
        macro_boxes.insert(box)
    if not name.startswith("sg13g2_fill_"):
        logic_boxes.insert(box)
    cell_boxes.insert(box)
cell_boxes.merge()
logic_boxes.merge()
macro_boxes.merge()
pad_boxes.merge()
log(f"{cell_boxes.count()} cell outline groups, {macro_boxes.count()} SRAMs, {pad_boxes.count()} pad ring parts")


class FreeReceiver(pya.TileOutputReceiver):
    # Collects each tile's free region. The layout must not change while
    # the tiles run, so the fill cells go in afterwards.
    def __init__(self):
        self.parts = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        if not obj.is_empty():
            self.parts.append(obj.dup())


def make_fill_cell(name, number, width, height, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    x = (pitch_x - width) / 2.0
    y = (pitch_y - height) / 2.0
    cell.shapes(layer(number, 22)).insert(pya.Box(um(x), um(y), um(x + width), um(y + height)))
    return cell, pya.Box(0, 0, um(pitch_x), um(pitch_y))


def wiring(number, datatype, skip_cells, keep_cells=()):
    # Shapes of a layer at the top and in via cells, without the cells
    # whose outlines are kept clear anyway
    shapes = top.begin_shapes_rec(layer(number, datatype))
    for pattern in skip_cells:
        shapes.unselect_cells(pattern)
    for pattern in keep_cells:
        shapes.select_cells(pattern)
    return shapes


def fill(label, keep_script, inputs, passes):
    # The free region is found in parallel tiles, then each pass fills what
    # the one before left with its own square size. fill_region returns the
    # polygons too small for a single cell apart from the rest of what it
    # left, and both go on to the next pass. In run R12 the polygons were
    # dropped, so the 1 um squares never reached the strips between the
    # rails of filler rows, where Metal1 stayed at 12%.
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(400.0, 400.0)
    processor.threads = threads
    processor.input("frame", frame)
    for name, value in inputs.items():
        processor.input(name, value)
    receiver = FreeReceiver()
    processor.output("free", receiver)
    processor.queue(f"_output(free, (frame & _tile) - ({keep_script}))")
    processor.execute(f"free {label}")
    parts = receiver.parts
    for cell, footprint in passes:
        left = []
        for part in parts:
            remaining = pya.Region()
            unfilled = pya.Region()
            top.fill_region(part, cell.cell_index(), footprint, die.p1, remaining, pya.Vector(), unfilled)
            left += [region for region in (remaining, unfilled) if not region.is_empty()]
        parts = left
        count = sum(parent.inst().size() for parent in cell.each_parent_inst())
        log(f"{label}: {count} fill cells of {cell.name}")


# ============================================================ metal
# Squares of 4 um on a 5.5 um pitch (53%, under the 60% ceiling), then 1 um
# on a 1.44 um pitch. As for Metal1 and Metal2 below, the region kept clear
# is sized by 0.45 - 0.22 um, so each square ends 0.45 um from metal of its
# layer (MFil.c asks 0.42). Metal1 to Metal4 stay off the SRAMs, which block
# them. Standard cells hold metal on Metal1 only: Metal1 fill stays off every
# logic cell and fills over the row fill cells between their rails, and the
# other layers need not look inside the cells.
# In run R12 the 1 um squares sat 0.9 um from the wires on a 1.9 um pitch.
# The routed channel between the two lower SRAM rows kept 16% Metal3, and
# the windows over it 23.2 to 23.7% (M3Fil.h asks 25%).
standard = ["sg13g2_*"]
for name, number in [("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    skip = standard + (["RM_IHPSG13_*"] if name != "Metal5" else [])
    inputs = {"drawn": wiring(number, 0, skip), "pins": wiring(number, 2, skip),
              "nofill": wiring(number, 23, skip), "pads": pad_boxes, "macros": macro_boxes}
    keep = "(drawn + pins).sized(230) + nofill.sized(230) + pads.sized(230)"
    if name != "Metal5":
        keep += " + macros.sized(780)"
    fill(name, keep, inputs,
         [make_fill_cell(f"fill_{name}_4", number, 4.0, 4.0, 5.5, 5.5),
          make_fill_cell(f"fill_{name}_1", number, 1.0, 1.0, 1.44, 1.44)])

# Metal1 and Metal2 stayed at 34% and 31%, under the 35% floor (M1.j, Mn.j),
# and at 25% in the windows between the SRAM rows (MFil.h). Their squares
# sit only 0.22 um inside their cell, so the region kept clear is sized by
# 0.45 - 0.22 um and every square still ends 0.45 um from metal, pads and
# logic cells. Squares are 4 um on a 5 um pitch (64%, under the 75% window
# ceiling of MFil.k), then 1 um on a 1.44 um pitch (48%), which fits in a
# gap of 1.44 um between routes instead of 1.9 um. No square is under the
# 1 um minimum filler width of MFil.a1, and none is closer than 0.44 um to
# another (MFil.b asks 0.42).
for name, number in [("Metal1", 8), ("Metal2", 10)]:
    skip = standard + ["RM_IHPSG13_*"]
    rows = ["sg13g2_fill_*"] if name == "Metal1" else []
    inputs = {"drawn": wiring(number, 0, skip, rows), "pins": wiring(number, 2, skip, rows),
              "nofill": wiring(number, 23, skip), "pads": pad_boxes, "macros": macro_boxes,
              "logic": logic_boxes}
    keep = "(drawn + pins).sized(230) + nofill.sized(230) + pads.sized(230) + macros.sized(780)"
    if name == "Metal1":
        keep += " + logic.sized(230)"
    fill(name, keep, inputs,
         [make_fill_cell(f"fill_{name}_4", number, 4.0, 4.0, 5.0, 5.0),
          make_fill_cell(f"fill_{name}_1", number, 1.0, 1.0, 1.44, 1.44)])

# ============================================================ top metal
# Squares of 8 um on an 11 um pitch, 3.5 um from the grid (TMnFil.c asks 3)
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    inputs = {"drawn": wiring(number, 0, standard), "pins": wiring(number, 2, standard),
              "nofill": wiring(number, 23, standard), "pads": pad_boxes}
    fill(name, "(drawn + pins).sized(3500) + nofill + pads", inputs,
         [make_fill_cell(f"fill_{name}_8", number, 8.0, 8.0, 11.0, 11.0)])

# ============================================================ active and poly
# Device layers stay 1.2 um off every cell, which covers the spacing to
# Activ, GatPoly, Cont, NWell and TRANS inside the cells (AFil.c to e,
# GFil.d and e). As in the kit's own filler, each Activ square carries a
# GatPoly bar of 5 x 1.4 um across it on a 5.8 x 4.2 um pitch. The Activ
# square of 3.4 um (47%) left the chip at 34.2% Activ, under the 35% floor
# of AFil.g, so it is now 4.2 x 3.2 um (55%, under the 65% window ceiling
# of AFil.g3). The bar still ends 0.4 um past it (GFil.j asks 0.18) and
# gives 29% GatPoly. Activ squares keep 1 um between them, the larger of
# the AFil.b values in the kit. What the pairs leave gets Activ squares of
# 2 um on a 3 um pitch. Filler cells count as cells here, so the final stage
# takes them out of wide empty row blocks first (fill_gaps.tcl).
pair = layout.create_cell("fill_ActivGatPoly")
pair.shapes(layer(1, 22)).insert(pya.Box(um(0.8), um(0.5), um(5.0), um(3.7)))
pair.shapes(layer(5, 22)).insert(pya.Box(um(0.4), um(1.4), um(5.4), um(2.8)))
fill("Activ and GatPoly", "cells.sized(1200) + nofill + nopoly + pads",
     {"cells": cell_boxes, "nofill": wiring(1, 23, standard), "nopoly": wiring(5, 23, standard),
      "pads": pad_boxes},
     [(pair, pya.Box(0, 0, um(5.8), um(4.2))),
      make_fill_cell("fill_Activ_2", 1, 2.0, 2.0, 3.0, 3.0)])

layout.write(output)  # noqa: F821
log(f"wrote {output}")  # noqa: F821
