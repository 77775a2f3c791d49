#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_memory_reset.py  reset-safe drivers of the kept memories' pins
# ---------------------------------------------------------------------------
"""Fail when an asynchronous reset can move a kept memory's pins.

Every register, memory read or input port whose value reaches a data,
address, enable or mask pin of a kept macro is found through the
combinational logic of the flattened RTL. A register there with an
asynchronous clear, set or load changes between clock edges when rst_n
falls, and fails the check, as does an input port other than the static
test pins. Clock pins are left out, because the kit's clock gate holds its
output still when its enable changes.

Usage: check_memory_reset.py [--json NETLIST] [--keep REGEX]
Exit 0 when clean, 1 when a driver is found, 2 when the check cannot run.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# kept through rst_n by the Interface Specification, section 8
KEPT = r"u_coef_mem\.u_bank\d\.u_macro|u_twiddle_mem\..*u_macro"
# Functional mode, with the static test pins low and the pads left out
CORE = "oboe_vtx_core"
STATIC_PORTS = {"test_mode", "scan_en"}
SKIPPED_PINS = re.compile(r"^A_(CLK|DLY|BIST_.*)$")

ASYNC = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
         "$adlatch", "$sr", "$dlatchsr"}
SYNC = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$dlatch"}


def fail(message):
    print(f"MEMORY RESET CHECK FAIL: {message}")
    sys.exit(2)


def elaborate(out):
    design = json.loads((ROOT / "design.json").read_text())
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    refs = Path(kit) / "ihp-sg13g2" / "libs.ref"
    liberty = [
        refs / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        refs / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    ]
    for size in ("2048x64", "1024x64", "512x32"):
        liberty.append(refs / f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib")
    for path in liberty:
        if not path.is_file():
            fail(f"missing Liberty file {path}")
    files = " ".join(str(ROOT / f) for f in design["files"])
    script = "".join(f"read_liberty -lib {p}\n" for p in liberty)
    script += (f"read_slang {files} --top {CORE}\n"
               f"hierarchy -top {CORE}\nproc\nflatten\n"
               + "".join(f"connect -set {port} 1'b0\n" for port in sorted(STATIC_PORTS))
               + f"opt -full\nopt_clean\nwrite_json {out}\n")
    try:
        result = subprocess.run(["yosys", "-q", "-p", script.replace("\n", "; ")],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"yosys did not run: {error}")
    if result.returncode != 0 or not out.is_file():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("yosys elaboration failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", type=Path, help="flattened netlist to read instead of the RTL")
    parser.add_argument("--keep", default=KEPT, help="regex of the kept macro instances")
    args = parser.parse_args()

    netlist = args.json
    if netlist is None:
        netlist = ROOT / "build" / "memory_pins" / "rtl.json"
        netlist.parent.mkdir(parents=True, exist_ok=True)
        if netlist.exists():
            netlist.unlink()
        elaborate(netlist)
    try:
        data = json.loads(netlist.read_text())
        modules = data["modules"]
        top = next(n for n, m in modules.items() if m.get("attributes", {}).get("top"))
        module = modules[top]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        fail(f"cannot read {netlist}: {error}")

    # drivers of each bit
    driver = {}
    cells = module["cells"]
    for cell_name, cell in cells.items():
        dirs = cell.get("port_directions")
        if dirs is None:
            fail(f"cell {cell_name} has no port directions")
        for port, bits in cell["connections"].items():
            if dirs.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)
    # a register is named after the wire on its output
    wire_of = {}
    for wire, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                wire_of.setdefault(bit, wire)
    port_of = {}
    for port_name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    port_of[bit] = port_name

    # memories' write ports, per memory id, for asynchronous reads
    writes = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "$memwr_v2":
            writes.setdefault(cell["parameters"]["MEMID"], []).append(cell_name)

    kept = [n for n, c in cells.items()
            if c["type"].startswith("RM_IHPSG13") and re.search(args.keep, n.replace("\\", ""))]
    if not kept:
        fail(f"no kept macro matches {args.keep}")

    findings = []
    for macro in sorted(kept):
        cell = cells[macro]
        start = []
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or SKIPPED_PINS.match(port):
                continue
            start += [(bit, port) for bit in bits if isinstance(bit, int)]
        seen_bits = set()
        seen_cells = set()
        stack = list(start)
        sources = {}
        while stack:
            bit, pin = stack.pop()
            if bit in seen_bits:
                continue
            seen_bits.add(bit)
            if bit in port_of:
                sources.setdefault(("port", port_of[bit]), set()).add(pin)
                continue
            if bit not in driver:
                continue
            name, _ = driver[bit]
            kind = cells[name]["type"]
            if kind in ASYNC:
                sources.setdefault(("register", wire_of.get(bit, name)), set()).add(pin)
                continue
            if kind in SYNC:
                continue
            if kind == "$memrd_v2" and cells[name]["parameters"].get("CLK_ENABLE", "0").strip("0") != "":
                continue
            if kind.startswith("RM_IHPSG13"):
                sources.setdefault(("macro", name), set()).add(pin)
                continue
            if kind.startswith("$") and kind not in {"$memrd_v2"} and not cells[name]["port_directions"]:
                fail(f"cell {name} of type {kind} has no port directions")
            if name in seen_cells:
                continue
            seen_cells.add(name)
            inner = cells[name]
            for port, bits in inner["connections"].items():
                if inner["port_directions"].get(port) == "input":
                    stack += [(b, pin) for b in bits if isinstance(b, int)]
            if kind == "$memrd_v2":
                for write in writes.get(inner["parameters"]["MEMID"], []):
                    if cells[write]["type"] in ASYNC:
                        sources.setdefault(("register", write), set()).add(pin)
        for (kind, name), pins in sorted(sources.items()):
            findings.append((macro, kind, name, sorted(pins)))
        print(f"{macro.lstrip(chr(92))}: {len(seen_cells)} cells in the pin cones, "
              f"{len(sources)} unsafe drivers")

    for macro, kind, name, pins in findings:
        print(f"  {macro.lstrip(chr(92))}: {kind} {name.lstrip(chr(92))} -> {','.join(pins)}")
    if findings:
        print(f"MEMORY RESET CHECK FAIL: {len(findings)} drivers can move kept macro pins between clock edges")
        return 1
    print(f"MEMORY RESET CHECK PASS: {len(kept)} kept macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
