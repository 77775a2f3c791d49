# ---------------------------------------------------------------------------
# check_top_layer.py  signal wiring above Metal5 in a routed database
# ---------------------------------------------------------------------------
#
# check_top_layer.py DATABASE.odb [TOP_LAYER]
# Runs in OpenROAD's Python, and starts it when called from a plain one.
#
# The Oboe-VTX Specification (section on routing) keeps signals on Metal1
# to Metal5. The sign-off routing check counts ports too, and every port of
# this padded chip is its bond pad's TopMetal2 pin, so it reports each
# signal pad's net. This check stands in for it: it reads every wire
# and via of every signal and clock net, and fails on any shape above
# TOP_LAYER (default Metal5). A port pin above TOP_LAYER passes only where
# it lies inside the bond pad that its own net joins; any other port pin
# above TOP_LAYER fails. It also fails when it finds no signal wire at all
# or no bond pad, so that an unrouted or pad-less database is no pass.

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", *sys.argv])

BOND_MASTER = "bondpad_70x70"


def inside(box, outer):
    return (box.xMin() >= outer.xMin() and box.yMin() >= outer.yMin()
            and box.xMax() <= outer.xMax() and box.yMax() <= outer.yMax())


def main(path, top_name):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        print(f"FAIL check_top_layer: cannot read {path}")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    top = tech.findLayer(top_name)
    if top is None:
        print(f"FAIL check_top_layer: no layer {top_name}")
        return 1
    limit = top.getRoutingLevel()
    dbu = block.getDbUnitsPerMicron()

    findings = []
    wired_nets = 0
    shapes = 0
    ports_on_bond = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            wired_nets += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            layer = None
            point = (0, 0)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                              odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                    layer = decoder.getLayer()
                    continue
                if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                    shapes += 1
                    above = layer
                elif opcode == odb.dbWireDecoder.TECH_VIA:
                    shapes += 1
                    above = decoder.getTechVia().getTopLayer()
                    layer = above
                elif opcode == odb.dbWireDecoder.VIA:
                    shapes += 1
                    above = decoder.getVia().getTopLayer()
                    layer = above
                elif opcode == odb.dbWireDecoder.RECT:
                    shapes += 1
                    above = layer
                else:
                    continue
                if above is not None and above.getRoutingLevel() > limit:
                    findings.append(f"wire {net.getName()} on {above.getName()} at "
                                    f"{point[0] / dbu:.2f} {point[1] / dbu:.2f} um")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = sbox.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    findings.append(f"special wire {net.getName()} on {layer.getName()}")
        bonds = [it.getInst() for it in net.getITerms() if it.getInst().getMaster().getName() == BOND_MASTER]
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getRoutingLevel() <= limit:
                        continue
                    if any(inside(box, bond.getBBox()) for bond in bonds):
                        ports_on_bond += 1
                    else:
                        findings.append(f"port {bterm.getName()} on {layer.getName()} outside its bond pad at "
                                        f"{box.xMin() / dbu:.2f} {box.yMin() / dbu:.2f} um")

    bond_count = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == BOND_MASTER)
    print(f"check_top_layer: {wired_nets} wired signal nets, {shapes} wire shapes, "
          f"{ports_on_bond} port pins above {top_name} on their bond pads, {bond_count} bond pads")
    for finding in findings[:50]:
        print(f"  {finding}")
    if len(findings) > 50:
        print(f"  ... {len(findings) - 50} more")
    if wired_nets == 0 or shapes == 0:
        print("FAIL check_top_layer: no signal wire in the database")
        return 1
    if bond_count == 0:
        print("FAIL check_top_layer: no bond pad in the database")
        return 1
    if findings:
        print(f"FAIL check_top_layer: {len(findings)} shapes above {top_name}")
        return 1
    print(f"PASS check_top_layer: no signal wire above {top_name}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        print("usage: check_top_layer.py DATABASE.odb [TOP_LAYER]")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else "Metal5"))
