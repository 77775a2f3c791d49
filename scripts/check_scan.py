# ---------------------------------------------------------------------------
# check_scan.py  scan chains of a stitched database against the plan
# ---------------------------------------------------------------------------
#
# check_scan.py STITCHED.odb
# Runs in OpenROAD's Python, and starts it when called from a plain one.

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", *sys.argv])

CHAINS = 8
GROUPS = 4
GROUP_SPREAD = 1.0  # percent of the largest group
LENGTH_SPREAD = 2.0  # percent of the longest chain
EDGE_SHARE = 27.0  # percent of all scan flops on one shift edge

# Flops that may stay off the chains, with the reason
UNGATED_REASON = ("runs on the ungated clk as the shift slot counter, which picks the group of "
                  "each shift pulse and is cleared by scan_en low")
RESET_REASON = "its asynchronous reset follows {} in test mode, so shifting would clear it"

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

GROUP_GATE = re.compile(r"u_clk_rst[./]u_group_gate(\d)[./]u_cell$")
TEST_MUX = re.compile(r"u_clk_rst[./]u_\w+_mux[./]u_cell$")
SYNC_WRAPPER = re.compile(r"^(.*[./]u_\w+_sync[./])")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")

failures = []


def read_functions(path):
    """Output functions of the cells in a Liberty file: {(cell, pin): text}."""
    functions = {}
    cell = pin = None
    pattern = r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"'
    with open(path) as handle:
        for match in re.finditer(pattern, handle.read()):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                functions[(cell, pin)] = match.group(3)
    return functions


def evaluate(text, values):
    """Value of a Liberty function (! ^ * + and parentheses) for pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value ^= unary()
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    return disjunction()


def fail(message):
    failures.append(message)


def scan_in_port(chain):
    return f"link_data[{chain}]"


def scan_out_port(chain):
    return f"out_data0[{chain}]" if chain < 4 else f"out_data1[{chain - 4}]"


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


class Design:
    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.source_cache = {}
        self.reset_cache = {}
        self.drivers = {}
        self.clock_sources = {}
        self.pads = {}
        for inst in block.getInsts():
            if inst.getMaster().getType().startswith("PAD"):
                iterm = inst.findITerm("pad")
                if iterm is not None and iterm.getNet() is not None:
                    for bterm in iterm.getNet().getBTerms():
                        self.pads[bterm.getName()] = inst

    def is_pad(self, inst, port):
        pad = self.pads.get(port)
        return pad is not None and inst.getId() == pad.getId()

    def driver(self, net):
        key = net.getId()
        if key not in self.drivers:
            self.drivers[key] = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        return self.drivers[key]

    def pad_net(self, port, pin):
        inst = self.pads.get(port)
        if inst is None:
            return None
        return inst.findITerm(pin).getNet()

    def source(self, net):
        """Driver of a net behind buffers: (instance, output iterm)."""
        while net is not None:
            driver = self.driver(net)
            if driver is None:
                return None
            inst = driver.getInst()
            if not BUFFER.match(inst.getMaster().getName()):
                return driver
            net = inst.findITerm("A").getNet()
        return None

    def clock(self, iterm):
        """(group, falling) of a clock pin with test_mode high; group "clk" is
        the ungated pad clock, None means no group gate was found."""
        net = iterm.getNet()
        if net is None:
            return None, False
        key = net.getId()
        if key in self.clock_sources:
            return self.clock_sources[key]
        falling = False
        result = (None, False)
        while net is not None:
            driver = self.driver(net)
            if driver is None:
                break
            inst = driver.getInst()
            name = inst.getName()
            master = inst.getMaster().getName()
            match = GROUP_GATE.search(name)
            if match:
                result = (int(match.group(1)), falling)
                break
            if master == "sg13g2_IOPadIn":
                if self.is_pad(inst, "clk"):
                    result = ("clk", falling)
                break
            if BUFFER.match(master):
                pin = "A"
            elif INVERTER.match(master):
                pin = "A"
                falling = not falling
            elif master.startswith("sg13g2_mux2") and TEST_MUX.search(name):
                pin = "A1"
            elif re.match(r"sg13g2_s?lgcp", master):
                pin = "CLK"
            else:
                break
            net = inst.findITerm(pin).getNet()
        self.clock_sources[key] = result
        return result

    def function(self, driver):
        inst = driver.getInst()
        master = inst.getMaster()
        if master.getType() != "CORE" or master.isSequential():
            return None
        return self.functions.get((master.getName(), driver.getMTerm().getName()))

    def sources(self, net):
        """Sources of a net's value behind combinational cells; test_mode is
        a constant."""
        key = net.getId()
        if key in self.source_cache:
            return self.source_cache[key]
        driver = self.driver(net)
        found = set()
        if driver is None:
            found.add(("net", net.getName()))
        elif driver.getInst().getMaster().getType().startswith("PAD"):
            if not self.is_pad(driver.getInst(), "test_mode"):
                found.add(("cell", driver.getInst().getName()))
        elif self.function(driver) is None:
            found.add(("cell", driver.getInst().getName()))
        else:
            inst = driver.getInst()
            for pin in set(re.findall(r"[A-Za-z_]\w*", self.function(driver))):
                found |= self.sources(inst.findITerm(pin).getNet())
        self.source_cache[key] = found
        return found

    def value(self, net, values):
        driver = self.driver(net)
        if driver is None:
            return values[("net", net.getName())]
        inst = driver.getInst()
        if self.is_pad(inst, "test_mode"):
            return 1
        key = ("cell", inst.getName())
        if key in values:
            return values[key]
        text = self.function(driver)
        pins = {pin: self.value(inst.findITerm(pin).getNet(), values)
                for pin in set(re.findall(r"[A-Za-z_]\w*", text))}
        return evaluate(text, pins)

    def reset_follows(self, net):
        """First flop that a reset net follows with test_mode high, if any."""
        key = net.getId()
        if key in self.reset_cache:
            return self.reset_cache[key]
        flops = []
        others = []
        for source in sorted(self.sources(net)):
            inst = self.block.findInst(source[1]) if source[0] == "cell" else None
            if inst is not None and inst.getMaster().isSequential():
                flops.append(source)
            else:
                others.append(source)
        verdict = None
        if flops and len(flops) + len(others) > 12:
            verdict = flops[0][1]
        elif flops:
            for fixed in range(1 << len(others)):
                values = {s: (fixed >> i) & 1 for i, s in enumerate(others)}
                results = set()
                for free in range(1 << len(flops)):
                    values.update({s: (free >> i) & 1 for i, s in enumerate(flops)})
                    results.add(self.value(net, values))
                if len(results) > 1:
                    verdict = flops[0][1]
                    break
        self.reset_cache[key] = verdict
        return verdict

    def loads(self, net, seen=None):
        """Input pins behind buffers and inverters: [(iterm, inverted)]."""
        found = []
        stack = [(net, False)]
        seen = set() if seen is None else seen
        while stack:
            net, inverted = stack.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if BUFFER.match(master):
                    stack.append((inst.findITerm("X").getNet(), inverted))
                elif INVERTER.match(master):
                    stack.append((inst.findITerm("Y").getNet(), not inverted))
                else:
                    found.append((iterm, inverted))
        return found


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else ""
    if not path or not os.path.isfile(path):
        sys.exit(f"check_scan: FAIL, cannot read the stitched database '{path}'")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # noqa: BLE001 - any read error fails the check
        sys.exit(f"check_scan: FAIL, cannot read {path}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"check_scan: FAIL, {path} holds no design")
    if not os.path.isfile(CELL_LIBERTY):
        sys.exit(f"check_scan: FAIL, no cell Liberty {CELL_LIBERTY}")
    design = Design(db.getChip().getBlock(), read_functions(CELL_LIBERTY))
    block = design.block
    print(f"check_scan: {path}")

    # ------------------------------------------------------------ pins
    scan_en = design.pad_net("scan_en", "p2c")
    test_mode = design.pad_net("test_mode", "p2c")
    if scan_en is None or test_mode is None:
        sys.exit("check_scan: FAIL, no scan_en or test_mode pad")

    # Scan output multiplexer of each chain, ahead of the output pad
    out_mux = {}
    for chain in range(CHAINS):
        net = design.pad_net(scan_out_port(chain), "c2p")
        driver = design.source(net) if net is not None else None
        inst = driver.getInst() if driver is not None else None
        if inst is None or not inst.getMaster().getName().startswith("sg13g2_mux2"):
            fail(f"chain {chain}: no scan multiplexer drives {scan_out_port(chain)}")
            continue
        select = design.source(inst.findITerm("S").getNet())
        if select is None or not design.is_pad(select.getInst(), "test_mode"):
            fail(f"chain {chain}: the multiplexer on {scan_out_port(chain)} is not selected by test_mode")
        out_mux[inst.getId()] = chain

    # ------------------------------------------------------------ flops
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or not master.isSequential():
            continue
        if master.findMTerm("SCD") is None:
            if not re.match(r"sg13g2_s?lgcp", master.getName()):
                fail(f"{short(inst.getName())} ({master.getName()}) is no scan flop")
            continue
        flops[inst.getName()] = inst

    group_of = {}
    falling_of = {}
    for name, inst in flops.items():
        group, falling = design.clock(inst.findITerm("CLK"))
        if group is None:
            fail(f"{short(name)}: clock traces to no group gate")
        group_of[name] = group
        falling_of[name] = falling

    # Synchronizer first stages: a flop of a sync_2ff wrapper that feeds the
    # D input of another flop in the same wrapper
    second_stage = {}
    for name, inst in flops.items():
        match = SYNC_WRAPPER.match(name)
        if not match:
            continue
        for iterm, _ in design.loads(inst.findITerm("Q").getNet()):
            load = iterm.getInst().getName()
            if (iterm.getMTerm().getName() == "D" and load in flops
                    and load.startswith(match.group(1))):
                second_stage[name] = load

    # ------------------------------------------------------------ chains
    chains = {}
    on_chain = {}
    for chain in range(CHAINS):
        net = design.pad_net(scan_in_port(chain), "p2c")
        if net is None:
            fail(f"chain {chain}: no pad for {scan_in_port(chain)}")
            continue
        # The scan input reaches the chain head through an AND gate with
        # test_mode, so that the functional mode has no link path into it
        gates = []
        for iterm, _ in design.loads(net):
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith("sg13g2_and2"):
                continue
            other = "B" if iterm.getMTerm().getName() == "A" else "A"
            enable = design.source(inst.findITerm(other).getNet())
            if enable is not None and design.is_pad(enable.getInst(), "test_mode"):
                gates.append(inst)
        if len(gates) != 1:
            fail(f"chain {chain}: {scan_in_port(chain)} feeds {len(gates)} gates enabled "
                 f"by test_mode, 1 planned")
            continue
        gate = gates[0]
        net = gate.findITerm("X").getNet()
        members = []
        inverted = False
        ended = False
        while True:
            scan_loads = [(i, inv) for i, inv in design.loads(net)
                          if (i.getMTerm().getName() == "SCD" and i.getInst().getName() in flops)
                          or (i.getMTerm().getName() == "A1" and i.getInst().getId() in out_mux)]
            where = short(members[-1]) if members else scan_in_port(chain)
            if len(scan_loads) != 1:
                fail(f"chain {chain}: {where} feeds {len(scan_loads)} scan inputs")
                break
            iterm, load_inverted = scan_loads[0]
            inverted ^= load_inverted
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "A1":
                if out_mux[inst.getId()] != chain:
                    fail(f"chain {chain} ends on {scan_out_port(out_mux[inst.getId()])}, "
                         f"planned {scan_out_port(chain)}")
                ended = True
                break
            name = inst.getName()
            if name in on_chain:
                fail(f"chain {chain}: {short(name)} already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            members.append(name)
            net = inst.findITerm("Q").getNet()
        if inverted:
            fail(f"chain {chain} inverts its data")
        if ended:
            chains[chain] = members

    # ------------------------------------------------------------ rules
    for chain, members in chains.items():
        for name in members:
            reset_net = flops[name].findITerm("RESET_B").getNet()
            follows = design.reset_follows(reset_net) if reset_net is not None else None
            if follows is not None:
                fail(f"chain {chain}: the reset of {short(name)} follows {short(follows)} in test mode")
        planned = chain // 2
        others = [m for m in members if group_of[m] != planned]
        if others:
            groups = sorted({str(group_of[m]) for m in others})
            fail(f"chain {chain} leaves group {planned}: {len(others)} flops of group "
                 f"{', '.join(groups)}, first {short(others[0])}")
        seen_rising = False
        for name in members:
            if not falling_of[name]:
                seen_rising = True
            elif seen_rising:
                fail(f"chain {chain}: falling-edge flop {short(name)} behind a rising-edge one")
                break
        if members and members[-1] in second_stage:
            fail(f"chain {chain} ends on the synchronizer first stage {short(members[-1])}")
        for index, name in enumerate(members[:-1]):
            if name in second_stage and members[index + 1] != second_stage[name]:
                fail(f"chain {chain}: synchronizer first stage {short(name)} feeds "
                     f"{short(members[index + 1])}, not its second stage")

    if len(chains) != CHAINS:
        fail(f"{len(chains)} chains traced from scan_in to scan_out, {CHAINS} planned")
    lengths = [len(m) for m in chains.values()]
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > LENGTH_SPREAD:
            fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%, "
                 f"at most {LENGTH_SPREAD}% allowed")

    # Flops off the chains and scan enables
    exceptions = []
    for name, inst in flops.items():
        if name in on_chain:
            source = design.source(inst.findITerm("SCE").getNet())
            if source is None or not design.is_pad(source.getInst(), "scan_en"):
                fail(f"{short(name)}: SCE is not on scan_en")
            continue
        reason = UNGATED_REASON if group_of[name] == "clk" else None
        reset_net = inst.findITerm("RESET_B").getNet()
        follows = design.reset_follows(reset_net) if reset_net is not None else None
        if reason is None and follows is not None:
            reason = RESET_REASON.format(short(follows))
        if reason is None:
            fail(f"{short(name)} (group {group_of[name]}) is on no chain")
            continue
        source = design.source(inst.findITerm("SCE").getNet())
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_tielo"):
            fail(f"{short(name)} is off the chains but its SCE is not tied low")
        exceptions.append((name, reason))

    # Group balance and shift edge share; the ungated flops see every edge
    counts = [sum(1 for n in flops if group_of[n] == g) for g in range(GROUPS)]
    ungated = sum(1 for n in flops if group_of[n] == "clk")
    total = len(flops)
    if total == 0:
        fail("no scan flops")
    else:
        spread = 100.0 * (max(counts) - min(counts)) / max(counts)
        if spread > GROUP_SPREAD:
            fail(f"group sizes {counts} differ by {spread:.2f}%, at most {GROUP_SPREAD}% allowed")
        for group, count in enumerate(counts):
            share = 100.0 * (count + ungated) / total
            if share > EDGE_SHARE:
                fail(f"shift edge of group {group} clocks {share:.1f}% of the scan flops, "
                     f"at most {EDGE_SHARE}%")

    # ------------------------------------------------------------ report
    print(f"scan flops {total}, on chains {len(on_chain)}, off chains {len(exceptions)}")
    print(f"{'group':<6} {'flops':>6} {'edge share':>11}")
    for group, count in enumerate(counts):
        share = 100.0 * (count + ungated) / total if total else 0.0
        print(f"{group:<6} {count:>6} {share:>10.2f}%")
    print(f"{'chain':<6} {'group':<6} {'length':>6} {'falling':>7}  {'scan in':<13} {'scan out':<13} first / last")
    for chain in range(CHAINS):
        members = chains.get(chain)
        if members is None:
            print(f"{chain:<6} {'-':<6} {'broken':>6}")
            continue
        falling = sum(1 for m in members if falling_of[m])
        ends = f"{short(members[0])} / {short(members[-1])}" if members else "-"
        print(f"{chain:<6} {chain // 2:<6} {len(members):>6} {falling:>7}  "
              f"{scan_in_port(chain):<13} {scan_out_port(chain):<13} {ends}")
    for name, reason in exceptions:
        print(f"off chain: {short(name)}: {reason}")

    for message in failures:
        print(f"FAIL  {message}")
    if failures:
        sys.exit(f"check_scan: FAIL, {len(failures)} findings")
    print("check_scan: PASS")


main()
