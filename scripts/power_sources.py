# ---------------------------------------------------------------------------
# power_sources.py  supply feed points of the core pads
# ---------------------------------------------------------------------------

# Usage: openroad -no_init -exit -python scripts/power_sources.py FLOORPLAN.odb
#
# Prints the power.sources lines of the sign-off configuration: for each of
# the twelve core supply pads, the middle of the widest top metal shape of
# its net that lies inside the pad. Fails when a pad has none.

import re
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: power_sources.py FLOORPLAN.odb")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Top metal of each rail
shapes = {"VDD": [], "VSS": []}
for name in shapes:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"FAIL: no net {name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in ("TopMetal1", "TopMetal2"):
                shapes[name].append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Feed point of each pad
points = {"VDD": [], "VSS": []}
failures = 0
pads = sorted(
    (inst for inst in block.getInsts() if re.fullmatch(r"u_pad_(vdd|vss)_[wsne]\d+", inst.getName())),
    key=lambda inst: inst.getName(),
)
for inst in pads:
    net = "VDD" if "_vdd_" in inst.getName() else "VSS"
    pad = inst.getBBox()
    best = None
    for layer, x1, y1, x2, y2 in shapes[net]:
        ix1, iy1 = max(x1, pad.xMin()), max(y1, pad.yMin())
        ix2, iy2 = min(x2, pad.xMax()), min(y2, pad.yMax())
        if ix2 <= ix1 or iy2 <= iy1:
            continue
        area = (ix2 - ix1) * (iy2 - iy1)
        if best is None or area > best[0]:
            best = (area, layer, (ix1 + ix2) / 2 / dbu, (iy1 + iy2) / 2 / dbu)
    if best is None:
        print(f"FAIL: {inst.getName()} has no top metal of {net} inside it")
        failures += 1
        continue
    points[net].append((inst.getName(), best[1], best[2], best[3]))

if failures or len(points["VDD"]) != 6 or len(points["VSS"]) != 6:
    sys.exit(f"FAIL: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points, 6 each expected")

# Configuration lines
for net in ("VDD", "VSS"):
    entries = [f'["{layer}", {x:8.2f}, {y:8.2f}]' for _, layer, x, y in points[net]]
    lead = f"sources.{net} = ["
    lines = []
    for index in range(0, len(entries), 2):
        lines.append(", ".join(entries[index:index + 2]))
    print(lead + (",\n" + " " * len(lead)).join(lines) + "]")
for net in ("VDD", "VSS"):
    for name, layer, x, y in points[net]:
        print(f"# {name:14s} {layer:9s} {x:8.2f} {y:8.2f}")
