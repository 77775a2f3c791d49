# ---------------------------------------------------------------------------
# scan_chains.py  chain membership in shift order, from a database
# ---------------------------------------------------------------------------
#
# scan_chains.py DATABASE.odb OUTPUT.csv
# Runs in OpenROAD's Python, and starts it when called from a plain one.

import csv
import hashlib
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", *sys.argv])

CHAINS = 8
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

GROUP_GATE = re.compile(r"u_clk_rst[./]u_group_gate(\d)[./]u_cell$")
TEST_MUX = re.compile(r"u_clk_rst[./]u_\w+_mux[./]u_cell$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


def give_up(message):
    sys.exit(f"scan_chains: FAIL, {message}")


def scan_in_port(chain):
    return f"link_data[{chain}]"


def scan_out_port(chain):
    return f"out_data0[{chain}]" if chain < 4 else f"out_data1[{chain - 4}]"


def driver(net):
    return next((i for i in net.getITerms() if i.isOutputSignal()), None)


def source(net):
    """Driver of a net behind buffers."""
    while net is not None:
        found = driver(net)
        if found is None or not BUFFER.match(found.getInst().getMaster().getName()):
            return found
        net = found.getInst().findITerm("A").getNet()
    return None


def loads(net):
    """Input pins behind buffers and inverters: [(iterm, inverted)]."""
    found = []
    seen = set()
    stack = [(net, False)]
    while stack:
        net, inverted = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if BUFFER.match(master):
                stack.append((iterm.getInst().findITerm("X").getNet(), inverted))
            elif INVERTER.match(master):
                stack.append((iterm.getInst().findITerm("Y").getNet(), not inverted))
            else:
                found.append((iterm, inverted))
    return found


def clock(iterm, pads):
    """(group, edge) of a flop's clock pin with test_mode high."""
    net = iterm.getNet()
    falling = False
    while net is not None:
        found = driver(net)
        if found is None:
            break
        inst = found.getInst()
        master = inst.getMaster().getName()
        match = GROUP_GATE.search(inst.getName())
        if match:
            return int(match.group(1)), "fall" if falling else "rise"
        if master == "sg13g2_IOPadIn" and pads.get("clk") is inst:
            return "clk", "fall" if falling else "rise"
        if BUFFER.match(master):
            pin = "A"
        elif INVERTER.match(master):
            pin = "A"
            falling = not falling
        elif master.startswith("sg13g2_mux2") and TEST_MUX.search(inst.getName()):
            pin = "A1"
        elif re.match(r"sg13g2_s?lgcp", master):
            pin = "CLK"
        else:
            break
        net = inst.findITerm(pin).getNet()
    return None, None


def main():
    if len(sys.argv) != 3:
        give_up("usage: scan_chains.py DATABASE.odb OUTPUT.csv")
    path, output = sys.argv[1], sys.argv[2]
    if not os.path.isfile(path):
        give_up(f"cannot read the database '{path}'")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # noqa: BLE001 - any read error fails the script
        give_up(f"cannot read {path}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        give_up(f"{path} holds no design")
    block = db.getChip().getBlock()

    # ------------------------------------------------------------ pads
    pads = {}
    for inst in block.getInsts():
        if inst.getMaster().getType().startswith("PAD"):
            iterm = inst.findITerm("pad")
            if iterm is not None and iterm.getNet() is not None:
                for bterm in iterm.getNet().getBTerms():
                    pads[bterm.getName()] = inst
    for port in ["test_mode", "clk"] + [scan_in_port(c) for c in range(CHAINS)] \
            + [scan_out_port(c) for c in range(CHAINS)]:
        if port not in pads:
            give_up(f"no pad for {port}")

    # ------------------------------------------------------------ scan-out muxes
    out_mux = {}
    for chain in range(CHAINS):
        found = source(pads[scan_out_port(chain)].findITerm("c2p").getNet())
        if found is None or not found.getInst().getMaster().getName().startswith("sg13g2_mux2"):
            give_up(f"chain {chain}: no scan multiplexer drives {scan_out_port(chain)}")
        out_mux[found.getInst().getId()] = chain

    # ------------------------------------------------------------ chains
    rows = []
    on_chain = set()
    for chain in range(CHAINS):
        gates = []
        for iterm, _ in loads(pads[scan_in_port(chain)].findITerm("p2c").getNet()):
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith("sg13g2_and2"):
                continue
            other = "B" if iterm.getMTerm().getName() == "A" else "A"
            enable = source(inst.findITerm(other).getNet())
            if enable is not None and enable.getInst().getId() == pads["test_mode"].getId():
                gates.append(inst)
        if len(gates) != 1:
            give_up(f"chain {chain}: {scan_in_port(chain)} reaches {len(gates)} gates enabled "
                    f"by test_mode, 1 expected")

        net = gates[0].findITerm("X").getNet()
        inverted = False
        members = []
        while True:
            found = [(i, inv) for i, inv in loads(net)
                     if (i.getMTerm().getName() == "SCD" and i.getInst().getMaster().isSequential())
                     or (i.getMTerm().getName() == "A1" and i.getInst().getId() in out_mux)]
            where = members[-1][0] if members else scan_in_port(chain)
            if len(found) != 1:
                give_up(f"chain {chain}: {where} feeds {len(found)} scan inputs")
            iterm, load_inverted = found[0]
            inverted ^= load_inverted
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "A1":
                if out_mux[inst.getId()] != chain:
                    give_up(f"chain {chain} ends on {scan_out_port(out_mux[inst.getId()])}")
                break
            name = inst.getName().replace("\\", "")
            if name in on_chain:
                give_up(f"chain {chain}: {name} is already on a chain")
            on_chain.add(name)
            group, edge = clock(inst.findITerm("CLK"), pads)
            if group is None:
                give_up(f"chain {chain}: the clock of {name} traces to no group gate")
            members.append((name, inst.getMaster().getName(), group, edge, int(inverted)))
            net = inst.findITerm("Q").getNet()
        if not members:
            give_up(f"chain {chain} holds no flip-flop")
        for position, (name, cell, group, edge, flipped) in enumerate(members, 1):
            rows.append((chain, group, position, edge, flipped, cell, name))

    # ------------------------------------------------------------ write
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    shown = os.path.relpath(os.path.abspath(path), ROOT)
    if shown.startswith(".."):
        shown = os.path.basename(path)
    lengths = [sum(1 for r in rows if r[0] == c) for c in range(CHAINS)]
    temporary = output + ".part"
    with open(temporary, "w") as handle:
        handle.write("# Generated by scripts/scan_chains.py, do not edit.\n")
        handle.write(f"# Source {shown}, sha256 {digest.hexdigest()}\n")
        handle.write(f"# Chain lengths {' '.join(str(n) for n in lengths)}, {len(rows)} flip-flops\n")
        handle.write("# Position 1 is the head at the scan input, the last position drives the scan output.\n")
        handle.write("# Inverted 1 marks a flip-flop that holds the complement of the bit shifted in.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["chain", "group", "position", "edge", "inverted", "cell", "instance"])
        writer.writerows(rows)
    os.replace(temporary, output)
    print(f"scan_chains: {shown}: {len(rows)} flip-flops on {CHAINS} chains "
          f"({'/'.join(str(n) for n in lengths)}) written to {output}")


main()
