# ---------------------------------------------------------------------------
# density_report.py  global layer density of a GDS, an estimate
# ---------------------------------------------------------------------------

# klayout -zz -r scripts/density_report.py -rd path=GDS
# Drawn and fill shapes of each layer are merged and counted over the top
# cell's box. It gives no verdict: the kit's density deck judges.
import sys
import pya

layout = pya.Layout()
layout.read(path)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu
box = top.bbox()
area = box.width() * dbu * box.height() * dbu
if area <= 0:
    sys.exit("density_report: the GDS has an empty top cell")

# ---------------------------------------------------------------- layers
layers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


for name, number in layers.items():
    inputs = [index for index in (layout.find_layer(number, 0), layout.find_layer(number, 22))
              if index is not None]
    if not inputs:
        sys.exit(f"density_report: no {name} shapes")
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(400.0, 400.0)
    processor.threads = 4
    for position, index in enumerate(inputs):
        processor.input(f"in{position}", layout, top.cell_index(), index)
    receiver = Sum()
    processor.output("total", receiver)
    merged = " + ".join(f"in{position}" for position in range(len(inputs)))
    processor.queue(f"_output(total, to_f(({merged}).merged.area(_tile.bbox)) * _dbu * _dbu)")
    processor.execute(name)
    print(f"{name:8s} {100.0 * receiver.value / area:6.2f}% of {area / 1e6:.3f} mm2", flush=True)
