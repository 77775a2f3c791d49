# ---------------------------------------------------------------------------
# kit_layers.py  copy of a GDS that keeps only the given layers
# ---------------------------------------------------------------------------

# Usage: klayout -b -r scripts/kit_layers.py -rd input=GDS -rd topcell=TOP
#          -rd output=GDS -rd layers="126/0 133/0 134/0" [-rd required="134/0"]
#
# Reads only the given layers (LAYER/DATATYPE) of the input and writes them,
# with the cell tree under the top cell, to the output. A deck whose rules
# use only these layers then runs on the copy in flat mode in minutes, where
# on the whole chip the deck's general derivations of every layer come
# first and take far longer. Prints the shape count of each layer and fails
# when the top cell is missing or a required layer holds no shape.

import sys

import pya

wanted = [tuple(int(part) for part in item.split("/")) for item in layers.split()]
needed = [tuple(int(part) for part in item.split("/"))
          for item in globals().get("required", "").split()]
options = pya.LoadLayoutOptions()
options.layer_map = pya.LayerMap()
for index, (number, datatype) in enumerate(wanted):
    options.layer_map.map(pya.LayerInfo(number, datatype), index)
options.create_other_layers = False
layout = pya.Layout()
layout.read(input, options)
top = layout.cell(topcell)
if top is None:
    print(f"FAIL: no cell {topcell} in {input}")
    sys.exit(1)
failed = False
for number, datatype in wanted:
    index = layout.find_layer(number, datatype)
    shapes = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index))
    print(f"layer {number}/{datatype}: {shapes} shapes")
    if shapes == 0 and (number, datatype) in needed:
        print(f"FAIL: layer {number}/{datatype} holds no shape")
        failed = True
if failed:
    sys.exit(1)
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"wrote {output}")
