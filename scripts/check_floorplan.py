# ---------------------------------------------------------------------------
# check_floorplan.py  placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
#
# check_floorplan.py [PLACED.odb [config.mk [GLOBAL_PLACED.odb]]]
# Runs in OpenROAD's Python, and starts it when called from a plain one.

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACED = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/oboe_vtx/base/3_3_place_gp.odb")
SETTINGS = os.path.join(ROOT, "flow/config.mk")

# Cells and macros over the core less the notch. The outline puts the
# synthesized logic at 52.0 %. By global placement the flow has added the
# scan flops' extra area (14.5 um2 each, 1.6 points at 11,200 flops), a tie
# cell for each register without reset (0.7) and the timing-driven
# placer's buffers (about 1.1), so the placed figure may lie up to 4 points
# above the target, and 1 below for the outline's rounding to the row grid.
# More means the logic has grown and the outline must be derived again.
UTILIZATION = 52.0
UTILIZATION_LOW = 1.0
UTILIZATION_HIGH = 4.0

SIDE_COUNTS = {"W": 34, "S": 37, "N": 14, "E": 5}
PAD_TOTAL = 90
CORE_SUPPLIES = {"W": "VDD VSS VDD", "S": "VSS VDD VSS", "N": "VDD VSS VDD", "E": "VSS VDD VSS"}
IO_SUPPLIES = {"W": 4, "S": 4, "N": 2, "E": 2}

SIGNAL_SIDES = [
    (r"link_(clk|data_\d+|ctl_\d+)", "W"),
    (r"out_(clk[01]|data[01]_\d+)", "S"),
    (r"clk|rst_n|sym_strobe|test_mode|scan_en|ring_(clk|frame|in|out)", "N"),
]

MACROS = [
    # name pattern, master, orientation
    (r"u_line_mem[0-3][./]u_buf0[./]", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "MX"),
    (r"u_line_mem[0-3][./]u_buf1[./]", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "R0"),
    (r"u_coef_mem[./]u_bank[01][./]", "RM_IHPSG13_1P_2048x64_c2_bm_bist", "MX"),
    (r"u_coef_mem[./]u_bank[23][./]", "RM_IHPSG13_1P_2048x64_c2_bm_bist", "R0"),
    (r"u_twiddle_mem[./]", "RM_IHPSG13_1P_512x32_c2_bm_bist", "R0"),
]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

failures = []


def fail(message):
    failures.append(message)


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
        match = re.match(r"\s*include\s+\$\(FLOW_DIR\)/(\S+)", line)
        if match:
            read_settings(os.path.join(os.path.dirname(path), match.group(1)), settings)
    return settings


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def wire_in(wire, box):
    # Segments between the points of each path of a routed wire
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return False
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            if last is not None:
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if x1 < box.xMax() and box.xMin() < x2 + 1 and y1 < box.yMax() and box.yMin() < y2 + 1:
                    return True
            elif box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax():
                return True
            last = (x, y)


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def main():
    placed = sys.argv[1] if len(sys.argv) > 1 else PLACED
    settings_file = sys.argv[2] if len(sys.argv) > 2 else SETTINGS
    # A later database (clock tree, repair, fill) is judged for utilization
    # by the global placement database that it grew from
    reference = sys.argv[3] if len(sys.argv) > 3 else None
    if reference and not os.path.exists(reference):
        sys.exit(f"check_floorplan: FAIL, no global placement database {reference}")
    if not os.path.exists(placed):
        sys.exit(f"check_floorplan: FAIL, no placed database {placed}")
    db = odb.dbDatabase.create()
    odb.read_db(db, placed)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    settings = read_settings(settings_file)
    core = block.getCoreArea()
    die = block.getDieArea()

    # ------------------------------------------------------------ settings
    for name, value in (("MIN_ROUTING_LAYER", "Metal2"), ("MAX_ROUTING_LAYER", "Metal5")):
        if settings.get(name) != value:
            fail(f"{name} is {settings.get(name)}, {value} planned")
    if "sg13g2_IOPad*" not in settings.get("DONT_USE_CELLS", "").split():
        fail("DONT_USE_CELLS lacks sg13g2_IOPad*")
    for name, box in (("CORE_AREA", core), ("DIE_AREA", die)):
        planned = [round(float(v) * dbu) for v in settings.get(name, "").split()]
        actual = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        if planned != actual:
            fail(f"{name} of the database {actual} differs from the settings {planned}")

    # ------------------------------------------------------------ notch
    # The northeast third of each core side, on the site and row grid
    notch_x = core.xMin() + 2 * (core.xMax() - core.xMin()) / 3
    notch_y = core.yMin() + 2 * (core.yMax() - core.yMin()) / 3
    notch = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if (box.xMax() == core.xMax() and box.yMax() == core.yMax()
                and abs(box.xMin() - notch_x) <= 0.48 * dbu and abs(box.yMin() - notch_y) <= 3.78 * dbu):
            notch = box
            if blockage.isSoft():
                fail("the notch placement blockage is soft")
    if notch is None:
        sys.exit("check_floorplan: FAIL, no notch blockage at the core's northeast third")

    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if o.getBBox().xMin() <= notch.xMin() and o.getBBox().yMin() <= notch.yMin()
               and o.getBBox().xMax() >= notch.xMax() and o.getBBox().yMax() >= notch.yMax()}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getName() not in blocked:
            fail(f"no routing blockage on {layer.getName()} over the notch")

    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(inst.getBBox(), notch):
            fail(f"instance {inst.getName()} in the notch")
    for row in block.getRows():
        if overlaps(row.getBBox(), notch):
            fail(f"row {row.getName()} in the notch")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(box, notch):
                    fail(f"supply wire of {net.getName()} in the notch")
                    break
        wire = net.getWire()
        if wire is not None and wire_in(wire, notch):
            fail(f"wire of {net.getName()} in the notch")

    # ------------------------------------------------------------ utilization
    l_area = area(core) - area(notch)

    def cell_areas(cells):
        cell_area = macro_area = 0
        for inst in cells.getInsts():
            master = inst.getMaster()
            kind = master.getType()
            if kind == "BLOCK":
                macro_area += master.getWidth() * master.getHeight()
            elif kind.startswith("CORE") and not master.isFiller() and kind not in ("CORE_WELLTAP", "CORE_SPACER"):
                cell_area += master.getWidth() * master.getHeight()
        return cell_area, macro_area

    cell_area, macro_area = cell_areas(block)
    if reference:
        print(f"utilization over the L  {100.0 * (cell_area + macro_area) / l_area:6.2f} %  in this database, "
              f"not judged")
        reference_db = odb.dbDatabase.create()
        odb.read_db(reference_db, reference)
        cell_area, macro_area = cell_areas(reference_db.getChip().getBlock())
    utilization = 100.0 * (cell_area + macro_area) / l_area
    print(f"utilization over the L  {utilization:6.2f} %  (cells {cell_area / dbu**2 / 1e6:.4f} mm2, "
          f"macros {macro_area / dbu**2 / 1e6:.4f} mm2, L {l_area / dbu**2 / 1e6:.4f} mm2)"
          + (f" at global placement ({os.path.basename(reference)})" if reference else ""))
    if not UTILIZATION - UTILIZATION_LOW <= utilization <= UTILIZATION + UTILIZATION_HIGH:
        fail(f"utilization {utilization:.2f} % outside {UTILIZATION - UTILIZATION_LOW:.0f} "
             f"to {UTILIZATION + UTILIZATION_HIGH:.0f} %")

    # ------------------------------------------------------------ pads
    def side_of(box):
        if box.xMax() <= core.xMin():
            return "W"
        if box.xMin() >= core.xMax():
            return "E"
        if box.yMax() <= core.yMin():
            return "S"
        if box.yMin() >= core.yMax():
            return "N"
        return "core"

    pads = {side: [] for side in SIDE_COUNTS}
    corners = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "sg13g2_Corner":
            corners += 1
        elif master.startswith("sg13g2_IOPad"):
            side = side_of(inst.getBBox())
            if side not in pads:
                fail(f"pad {inst.getName()} is not on the ring")
                continue
            pads[side].append(inst)
    if corners != 4:
        fail(f"{corners} corner cells, 4 planned")
    total = sum(len(p) for p in pads.values())
    print("pads per side           " + "  ".join(f"{side} {len(pads[side])}" for side in SIDE_COUNTS)
          + f"  total {total}")
    if total != PAD_TOTAL:
        fail(f"{total} pads, {PAD_TOTAL} planned")
    for side, count in SIDE_COUNTS.items():
        if len(pads[side]) != count:
            fail(f"{len(pads[side])} pads on side {side}, {count} planned")

    for side, insts in pads.items():
        along = (lambda i: i.getBBox().yMin()) if side in "WE" else (lambda i: i.getBBox().xMin())
        insts.sort(key=along)
        core_supplies = []
        io_supplies = 0
        for inst in insts:
            name = re.sub(r"^u_pad_", "", inst.getName())
            master = inst.getMaster().getName()
            if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
                core_supplies.append("VDD" if master.endswith("Vdd") else "VSS")
            elif master in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
                io_supplies += 1
            else:
                planned = next((s for pattern, s in SIGNAL_SIDES if re.fullmatch(pattern, name)), None)
                if planned != side:
                    fail(f"pad {inst.getName()} on side {side}, {planned} planned")
        if " ".join(core_supplies) != CORE_SUPPLIES[side]:
            fail(f"core supply pads on side {side}: {' '.join(core_supplies)}, {CORE_SUPPLIES[side]} planned")
        if io_supplies != IO_SUPPLIES[side]:
            fail(f"{io_supplies} I/O supply pads on side {side}, {IO_SUPPLIES[side]} planned")

        # A supply pad never abuts another pad
        for first, second in zip(insts, insts[1:]):
            supply = any(i.getMaster().getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss",
                                                      "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
                         for i in (first, second))
            gap = (along(second) - (first.getBBox().yMax() if side in "WE" else first.getBBox().xMax()))
            if supply and gap <= 0:
                fail(f"supply pad abuts another pad: {first.getName()}, {second.getName()}")

    west = [re.sub(r"^u_pad_", "", i.getName()) for i in pads["W"]]
    link = [i for i, name in enumerate(west) if name.startswith("link_")]
    if link and link != list(range(link[0], link[0] + len(link))):
        fail("link pads are not contiguous")
    elif len(link) == 27 and west[link[13]] != "link_clk":
        fail(f"link_clk is not in the middle of the link pads ({west[link[13]]} is)")

    # ------------------------------------------------------------ macros
    found = {pattern: 0 for pattern, _, _ in MACROS}
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        rule = next((r for r in MACROS if re.search(r[0], inst.getName())
                     and inst.getMaster().getName() == r[1]), None)
        if rule is None:
            fail(f"macro {inst.getName()} has no planned place")
            continue
        found[rule[0]] += 1
        if inst.getOrient() != rule[2]:
            fail(f"macro {inst.getName()} is {inst.getOrient()}, {rule[2]} planned")
    for pattern, count in zip(found, (4, 4, 2, 2, 1)):
        if found[pattern] != count:
            fail(f"{found[pattern]} macros match {pattern}, {count} planned")

    # Output buses under their columns: bus 0 west of bus 1
    bus = {0: [], 1: []}
    for inst in pads["S"]:
        match = re.match(r"u_pad_out_(?:data|clk)([01])", inst.getName())
        if match:
            bus[int(match.group(1))].append(inst.getBBox().xMin())
    if bus[0] and bus[1] and max(bus[0]) >= min(bus[1]):
        fail("output bus 0 is not west of bus 1")

    # ------------------------------------------------------------ routing layers
    top = tech.findLayer("Metal5").getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                fail(f"signal net {net.getName()} routed on {layer.getName()}")
                break

    # ------------------------------------------------------------ scan
    # Every register is a scan flop, and the four group clock gates stand
    flops = scan = 0
    gates = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential():
            continue
        name = master.getName()
        if name == "sg13g2_slgcp_1":
            gates.append(inst.getName())
        elif name.startswith("sg13g2_sdf"):
            scan += 1
            flops += 1
        elif re.match(r"sg13g2_df", name):
            flops += 1
            if flops - scan <= 5:
                fail(f"register {inst.getName()} is no scan flop ({name})")
    print(f"scan flops              {scan} of {flops}")
    if flops != scan:
        fail(f"{flops - scan} registers are no scan flops")
    for group in range(4):
        if not any(re.search(rf"u_clk_rst[./]u_group_gate{group}[./]", g) for g in gates):
            fail(f"group clock gate {group} is missing")

    # ------------------------------------------------------------ verdict
    for message in failures:
        print(f"FAIL  {message}")
    if failures:
        sys.exit(f"check_floorplan: FAIL, {len(failures)} findings")
    print("check_floorplan: PASS")


main()
